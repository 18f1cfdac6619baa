# both configurations: the simulation models, views, corners, ports,
# crossings and decks that do not depend on the log's depth

# about four times the default time-outs, for 40,000 cells on a 7 mm2 die
patience = 4

# the delay cell with its Liberty delays, so the lines have their length
[sim]
models = ["tb/sg13g2_dlygate4sd2_1.v"]

# The layout was made with the kit's LEF files, whose technology has the via
# rules that the grid's generated vias name, and with the pad ring's views.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]

# the SRAMs' functional models, which can hold a stuck cell for the bist_fault run
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef"
model = "tb/sram_macros.v"

# the kit's corners, each with the pad ring's Liberty
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# full-load power over the command stream alone, as the bench prints its span;
# before it the run spends most of its time configuring over the ring
[power]
from_ns = "traffic_from_ns"
to_ns = "traffic_to_ns"

[files]
synth = "$flow/synth/leveler.v"
def = "$flow/6_final.def"
gds = "$flow/6_final.gds"

# scan and test ports, which the specification's limits leave to the project:
# the tester drives inputs 20 to 25 ns into the 50 ns shift cycle and strobes
# outputs at its end, and in the functional and BIST modes the scan input
# keeps the tester's 1 to 5 ns
[[timing.port]]
name = "scan_in*"
modes = ["func", "bist"]
input_ns = [1.0, 5.0]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 5.0]
load_ff = 2000

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [20.0, 25.0]

[[timing.port]]
name = "cmd_*"
modes = ["shift"]
input_ns = [20.0, 25.0]

[[timing.port]]
name = "ring_in"
modes = ["shift"]
input_ns = [20.0, 25.0]

[[timing.port]]
name = "ring_en"
modes = ["shift"]
input_ns = [20.0, 25.0]

[[timing.port]]
name = "sts_*"
modes = ["shift"]
output_ns = [0.0, 8.0]
load_ff = 10000

[[timing.port]]
name = "ring_out"
modes = ["shift"]
output_ns = [0.0, 8.0]
load_ff = 10000

# The board's 10 pF lies above the output pads' own capacitance limit but
# inside their delay tables, which reach 15 pF (16 mA pad).
[[timing.macro_pin]]
name = ["u_pad_sts_done/pad", "u_pad_sts_fail/pad", "u_pad_sts_alert/pad", "u_pad_ring_out/pad"]
reason = "board load of 10 pF on the status and ring outputs, within the pad's delay tables"

# The status flops are clocked from a buffer of their own beside the root of
# the clk tree, ahead of the other registers by the figure of the
# specification's Timing exceptions, so that the status outputs meet 8 ns of
# board delay into 10 pF.
[[timing.offset]]
name = ["u_core.u_status.level*"]
reason = "status output flops clocked from the tree's root for the pad budget"

# Scan is stitched in layout: scan flops, the clock gates' test enables and
# the chains' ends on the scan outputs, which the RTL ties low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and clock gate test enables are added after synthesis"

# lockup latches where a chain changes clock
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches between clock domains, open while the launching clock is low"

# crossings, as the specification's table lists them
[[crossing]]
scheme = "synchroniser"
from = ["u_core.group[*].u_fifo.write_pointer"]
reason = "FIFO write pointer in Gray code, one bit changes per strobe edge"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.group[*].u_strobe.opened_toggle"]
reason = "gate-opened toggle, one change per burst"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_ring.request", "u_core.u_ring.acknowledge"]
reason = "ring request and acknowledge, four-phase handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.ring_ready"]
reason = "registered core ready into ring_clk, a level that changes only around resets"

[[crossing]]
scheme = "qualified"
from = ["u_core.group[*].u_fifo.slot[*].data"]
to = ["u_core.group[*].u_checker.beat_data"]
reason = "FIFO entries, read only once the synchronized write pointer shows them"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_ring.frame", "u_core.u_ring.answer"]
reason = "ring frame and answer, held stable while the request or acknowledge is high"

[[crossing]]
scheme = "other"
from = ["u_core.u_sequencer.group[*].arm_q"]
reason = "arm changes only while the gate is open or the bus is idle, so the detector never samples it changing"

[[crossing]]
scheme = "other"
from = ["u_core.group[*].u_tracker.early_q", "u_core.group[*].u_tracker.late_q", "u_core.group[*].u_tracker.newest", "u_core.group[*].u_tracker.slot[*].tap_q"]
reason = "staged tap selects, loaded before arm rises and stable until after the detector's edge"

[[crossing]]
scheme = "other"
from = ["u_core.u_sequencer.group[*].hold_q"]
reason = "hold clears the gate asynchronously and is released only in the delayed strobe's gap before a preamble, when the detector sees no edge"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func", "bist"]
reason = "asserted asynchronously and released through reset_sync in clk, or in the ring's own domain"

[[crossing]]
scheme = "other"
from = ["u_core.u_reset_sync.stage2"]
reason = "the strobe domains take the synchronized core reset, as they see no clock edge while their gate is closed and their group is held"

[[crossing]]
scheme = "static"
from = ["test_mode", "bist_mode"]
reason = "changed only in reset"

[[crossing]]
scheme = "other"
from = ["dq*"]
reason = "read data is trained, not timed: the tap that samples the eye is found on the chip"

# The kit's extra rules run on one core and take over an hour on this 7.4 mm2
# die, so sign-off runs the main rules and density, as at a release.
[decks]
extra_rules = false
