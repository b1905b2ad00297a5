Bump sites for the drop check
=============================

The block's M9 is the top of the chip's grid, so the static drop of 3% per
rail covers the whole path from the bump to the cell. The sign-off drop check
is fed at flip-chip bump sites over the block, each modelled as source points
along the M9 straps under its pad. This note derives the bump pitch and the
pad size that the power grid script uses.

Load
----

The eight SRAMs take 5 mW each, 40 mW over the bank row (193.76 um by 84 um),
which is about 2.5 W/mm2. The standard cells are taken at 1.6 W/mm2 until the
routed power report replaces the figure.

Pitch
-----

For a mesh fed at points, the drop grows with the power density and with the
square of the bump pitch. The kit's closing notes give 1.3% at 1.6 W/mm2 with
each rail's bumps 50 um apart and the points on the straps under a 16 um pad.
Over the bank row this scales to

.. math::

   1.3\% \times \frac{2.5}{1.6} \times \left(\frac{p}{50}\right)^2

which reaches the budget of 3% less the block's own 0.2% at a pitch p of
59 um. A pitch of 40 um is used, which gives about 1.3% at the bumps plus
0.2% in the block, half of the budget, and leaves room for the thin M9
(0.4 ohm a square).

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - bump pitch, each rail
     - 40 um, on a square lattice
   * - offset between the VDD and VSS lattices
     - 20 um in x and y
   * - pad
     - 16 um by 16 um
   * - M9 straps
     - 1.6 um wide, one VDD and one VSS strap every 8 um
   * - source points
     - every 2 um along each strap of the pad's net that lies fully under it

Each pad is centred on a strap of the other supply, so two straps of its own
net run fully under it. Pads that would reach past the core are left out.
The floorplan writes the points as ``[power.sources]`` in TOML into the build
folder (``power_sources.toml``), from the straps that pdngen has built, so
that they always lie on the net's wires.
