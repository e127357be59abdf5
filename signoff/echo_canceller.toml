# ==============================================================================
# echo_canceller.toml: sign-off configuration of the block
# ==============================================================================

include = ["signoff/echo_canceller.limits.toml", "$power_table"]
design  = "design.json"

# The power table is the workload's. make bist-power writes one for the BIST
# march and names it here through -D, because a window that the bench prints
# no figure for must be given as numbers.
[vars]
results     = "build/flow/results/ihp-sg13g2/echo_canceller/base"
power_table = "signoff/echo_canceller.power.toml"

[files]
synth = "$results/1_2_yosys.v"
odb   = "$results/6_final.odb"
gds   = "$results/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# The kit's main DRC rules run on every signoff run. Its extra rules are
# left out, as a release run of a block over 10,000 cells leaves them out:
# on this die one of their groups alone had run 2 h 40 min and not ended.
[decks]
extra_rules = false

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/echo_canceller.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/echo_canceller.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/echo_canceller.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/echo_canceller.sdc"]

# ------------------------------------------------------------------------------
# Ports beyond the specification's budgets
# ------------------------------------------------------------------------------

[timing]
max_fanout = 8

[[timing.port]]
name   = ["clk", "tck", "rst_n", "trst_n"]
driver = "sg13g2_buf_2"

# Scan ports, at 40% of the period of the clock that shifts them
[[timing.port]]
name       = ["scan_in*", "scan_out*", "scan_en", "test_mode"]
input_pct  = [0, 40]
output_pct = [0, 40]
driver     = "sg13g2_buf_2"
load_ff    = 20

# The functional ports keep their budgets while the chains shift
[[timing.port]]
name     = "rx_*"
modes    = ["shift"]
input_ns = [0.0, 2.9]
driver   = "sg13g2_buf_2"
load_ff  = 20

[[timing.port]]
name      = "ref_*"
modes     = ["shift"]
input_ns  = [0.0, 3.6]
output_ns = [0.0, 3.6]
driver    = "sg13g2_buf_2"
load_ff   = 20

[[timing.port]]
name      = "out_*"
modes     = ["shift"]
output_ns = [0.0, 3.3]
driver    = "sg13g2_buf_2"
load_ff   = 20

# ------------------------------------------------------------------------------
# Scan insertion
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps in scan flops after the floorplan and stitches the chains by location after global placement"

# ------------------------------------------------------------------------------
# Asynchronous inputs and crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronizer, and the tester changes rst_n only while clk is held"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func", "bist"]
reason = "asynchronous assertion, release through the two-flop reset synchronizer u_reset_sync, the only registers that rst_n reaches; ref_ready and every other clk register are reset by its output"

[[crossing]]
scheme = "other"
from   = ["trst_n"]
reason = "IEEE 1149.1 reset of the TAP, released while tms is high so that the controller stays in Test-Logic-Reset"

[[crossing]]
scheme = "synchroniser"
from   = ["u_tap.mbist_request", "u_mbist.acknowledge"]
reason = "four-phase MBIST request and acknowledge, each through a two-flop ec_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_tap.mbist_inject"]
to     = ["u_mbist.inject_run"]
reason = "set with the request and held until the acknowledge returns, and taken in clk only on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_mbist.aborted", "u_mbist.port_fail", "u_mbist.bank_fail"]
to     = ["u_tap.aborted", "u_tap.port_fail", "u_tap.bank_fail"]
reason = "run status held static while the acknowledge is high, and copied in tck only on the synchronized acknowledge"

# ------------------------------------------------------------------------------
# Integration notes
# ------------------------------------------------------------------------------

# The outline, pin and tap tables of the integration notes equal the ones
# that scripts/pin_table.tcl gives from this run's final database (make
# integration-tables)
[[rebuilt]]
committed = "doc/integration.rst"
built     = "build/doc/integration.rst"

[[fault]]
patch = "tests/faults/integration_table.patch"
fails = "rebuilt"
release = true

# ------------------------------------------------------------------------------
# Committed views
# ------------------------------------------------------------------------------

# The release's hand-off views in views/ equal the ones that this run wrote
# (make views-built): LEF, Liberty at the slow and fast corners, each mode's
# constraints, the final and LVS netlists, and the GDS and SPEF by size and
# sha256
[[rebuilt]]
committed = "views/echo_canceller.lef"
built     = "build/views/echo_canceller.lef"

[[rebuilt]]
committed = "views/echo_canceller_*.lib"
built     = "build/views/echo_canceller_*.lib"

[[rebuilt]]
committed = "views/echo_canceller_*.sdc"
built     = "build/views/echo_canceller_*.sdc"

[[rebuilt]]
committed = "views/*.gz"
built     = "build/views/*.gz"

[[rebuilt]]
committed = "views/MANIFEST"
built     = "build/views/MANIFEST"
