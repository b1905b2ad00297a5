Runs
====

Each row is one flow run on the full design. Slack is the worst setup slack
of clk_core in ``full`` mode at SS, from the flow's own report with ideal
clocks. Overflow and DRC are blank until routing runs.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS
     - hold
     - overflow
     - DRC
     - standard-cell area (um2)
   * - place-1
     - RTL of a28f2ee, flow before 4bbdadc
     - placement
     - -175.8
     - not recorded
     - not checked
     - 
     - 
     - 8,779 at synthesis
   * - place-2
     - 56ce609 RTL, 4bbdadc flow
     - placement
     - -147.8
     - see record
     - not checked
     - 
     - 
     - 9,956 placed

The record of place-2 is in the trial placement record.
