include = ["signoff/quilotoa_rab.limits.toml", "signoff/quilotoa_rab.sources.toml"]
design = "design.json"
patience = 4

# The build folder of the database under judgement; a trial folder is named
# with -D build=...
[vars]
build = "build/quilotoa_rab"

[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

[[mode]]
name = "full"
sdc = ["sdc/quilotoa_rab_full.sdc"]

[[mode]]
name = "reduced"
sdc = ["sdc/quilotoa_rab_reduced.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/quilotoa_rab_shift.sdc"]

# The kit's view is typical only. make writes copies whose delays and checks
# are scaled by the kit's own ratio from TT to SS and FF.
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]
lib = { slow = "$build/lib/fakeram_256x128_SS.lib", typical = "$build/lib/fakeram_256x128_TT.lib", fast = "$build/lib/fakeram_256x128_FF.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the 16 chains stitched by the flow after floorplan and global placement"


# FIFO pointers
# Synthesis merges the top bit of each binary read pointer with the equal top
# bit of its Gray code, so that flop carries a Gray bit.
[[crossing]]
scheme = "synchroniser"
from = ["gen_plane[*].u_fifo.u_sync_write.d", "gen_plane[*].u_fifo.read_gray", "gen_plane[*].u_fifo.read_binary[3]", "u_release_fifo.u_sync_write.d", "u_release_fifo.read_gray", "u_release_fifo.read_binary[2]"]
reason = "Gray-coded write and read pointers of the plane FIFOs and the release FIFO count over twice the depth and change one bit a step, so two stages on the other side always give a value that the pointer held. A pointer jumps only when its side flushes, and the other side is then stopped. Either reset clears core_ready at once, which stops the core's pushes and pops before the fabric side flushes, two clk_fab stages later. The core side flushes at its synchronized reset, three clk_core edges after the reset falls (a reset lasts at least 16 ns), while the fabric side stays flushed until core_ready, set only after the core reset is released, has passed two clk_fab stages."

# Event toggles
[[crossing]]
scheme = "synchroniser"
from = ["u_event_sync.request", "u_event_sync.request_fab"]
reason = "Each window, duplicate and framing event toggles its request level, which is held until the acknowledge returns, and later events wait as pending. The request and its acknowledge each pass two stages."

# Read bridge handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_read_bridge.request", "u_read_bridge.acknowledge"]
reason = "Four-phase request and acknowledge of a core register read. Each level is held until the other side has answered, so it passes two stages without loss."

# Rate select into the legs
[[crossing]]
scheme = "synchroniser"
from = ["rate_active"]
to = ["u_clock_mux.u_sync_hi.sync_stage1", "u_clock_mux.u_sync_lo.sync_stage1"]
gated_by = ["u_clock_mux.enable_hi", "u_clock_mux.enable_lo"]
reason = "The held rate select changes only after both leg enables, synchronized back into clk_fab, show the previous switch complete. Each leg samples it in two rising-edge stages, ANDed with the other leg being off."

# Cross-leg enables
[[crossing]]
scheme = "synchroniser"
from = ["u_clock_mux.enable_hi", "u_clock_mux.enable_lo"]
to = ["u_clock_mux.u_sync_hi.sync_stage1", "u_clock_mux.u_sync_lo.sync_stage1"]
gated_by = ["rate_active"]
reason = "Each leg opens only once the other leg's falling-edge enable is seen low through two stages on its own clock, so one leg is always closed before the other opens."

# Leg enables back to clk_fab
[[crossing]]
scheme = "synchroniser"
from = ["u_clock_mux.enable_hi", "u_clock_mux.enable_lo"]
to = ["u_clock_mux.u_sync_done_hi.sync_stage1", "u_clock_mux.u_sync_done_lo.sync_stage1"]
reason = "The leg enables are levels that change once a switch. Two clk_fab stages report them to the select flop and to SWITCH_BUSY."

# Core ready flag
[[crossing]]
scheme = "synchroniser"
from = ["core_ready"]
reason = "core_ready is a level that rises once after the core reset is released and falls when either reset asserts. Two clk_fab stages carry it to the planes, the release FIFO read side and STATUS."

# FIFO words
[[crossing]]
scheme = "qualified"
from = ["gen_plane[*].u_fifo.gen_entry[*].entry_data", "u_release_fifo.gen_entry[*].entry_data"]
reason = "A FIFO entry is written before its write pointer moves and is read only once the synchronized write pointer shows it, and it is not written again until the synchronized read pointer has passed it."

# Read bridge data
[[crossing]]
scheme = "qualified"
from = ["u_read_bridge.address", "u_read_bridge.captured"]
reason = "The address is held from the request until the acknowledge has gone. The core takes it into its own address register under the synchronized request, selects the status word from that register a cycle later, and captures it. The captured value is held until the next request, and clk_fab takes it under the synchronized acknowledge."

# Reset synchronizers
# Functional modes only. In shift both resets are held released by case
# analysis, and the synchronizers' test bypass carries no reset.
[[crossing]]
scheme = "reset"
from = ["fab_rst_n", "core_rst_n"]
to = ["u_reset_fab.reset_stage", "u_reset_core.reset_stage", "u_clock_mux.u_reset_hi.reset_stage", "u_clock_mux.u_reset_lo.reset_stage", "u_clock_mux.u_reset_select.reset_stage"]
modes = ["full", "reduced"]
reason = "Each domain asserts and releases its reset through its own synchronizer: two clk_fab stages for fab_rst_n, three clk_core stages for either reset, two stages on each PLL for the leg clears while both are asserted, and two clk_fab stages for the held rate select's clear while both are asserted."

# Asynchronous clears
[[crossing]]
scheme = "other"
from = ["fab_rst_n", "core_rst_n"]
to = ["core_ready"]
modes = ["full", "reduced"]
reason = "Either reset clears the core-ready flag at once, which stops the core's FIFO pushes and pops in the cycle it falls. Its data input is the synchronized core reset, which is still low for three clk_core cycles after the release because a reset lasts at least 16 ns, so the release never changes the flop."

[[crossing]]
scheme = "other"
from = ["fab_rst_n", "core_rst_n"]
to = ["egress_valid", "u_core.u_dispatch.queue_valid"]
modes = ["full", "reduced"]
reason = "Only the both-resets condition clears the egress valid bits. Both clock-mux legs are then held off, and clk_core starts again only after the leg clears and leg synchronizers have passed their stages, so no clock edge meets the release."


# Constant outputs
[[allow]]
what = "constant_output"
names = ["ahb_hrdata[17]", "ahb_hrdata[18]", "ahb_hrdata[19]", "ahb_hrdata[20]", "ahb_hrdata[21]", "ahb_hrdata[23]", "ahb_hrdata[24]", "ahb_hrdata[26]", "ahb_hrdata[27]", "ahb_hrdata[29]", "ahb_hrdata[31]"]
reason = "Bits 31:16 of every register but ID read 0, and ID (0x5241_4201) has these bits at 0."

[[allow]]
what = "constant_output"
names = ["ahb_hresp"]
reason = "The slave answers every transfer OKAY."

# Unread inputs
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize"]
reason = "Only 32-bit accesses to word addresses are defined, and the block ignores hsize and the low two address bits, so a narrower write writes the whole word."

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "htrans[1] alone tells NONSEQ and SEQ from IDLE and BUSY. The slave treats NONSEQ and SEQ alike and answers IDLE and BUSY with no transfer."

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "No writable field lies above bit 7: CTRL uses bits 7:4 and 0, IRQ_STATUS and IRQ_ENABLE bits 3:0."

# Hand-off views, committed under handoff/ by make handoff-views
[[rebuilt]]
committed = "handoff/quilotoa_rab.lef"
built = "build/quilotoa_rab/handoff/quilotoa_rab.lef"

[[rebuilt]]
committed = "handoff/quilotoa_rab_*.lib"
built = "build/quilotoa_rab/handoff/quilotoa_rab_*.lib"

[[rebuilt]]
committed = "handoff/quilotoa_rab_*.sdc"
built = "build/quilotoa_rab/handoff/quilotoa_rab_*.sdc"
