# Sign-off of the load queue's top level with its eight bank partitions
include = "signoff/ldq_top.limits.toml"
design = "designs/ldq_top.json"
patience = 4

# The bank's views and layout: the routed ones by default; CI points the views at the placed
# bank's early abstract
[vars]
bank_views = "build/bank/views"
bank_gds = "build/bank/final.gds"
top_results = "build/top/results/asap7/ldq_top/base"

[files]
synth = "$top_results/1_2_yosys.v"
odb = "$top_results/6_final.odb"
gds = "$top_results/6_final.gds"

# Budgets in the other mode, where the specification gives none: the functional ports keep
# their functional budgets while shifting, and the scan ports keep 4 ns in the functional mode.
[[timing.port]]
name = "ins*"
modes = ["shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.560]

[[timing.port]]
name = "st*"
modes = ["shift"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.560]

[[timing.port]]
name = "snp*"
modes = ["shift"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = "ret*"
modes = ["shift"]
input_ns = [0.0, 0.680]

[[timing.port]]
name = "flush*"
modes = ["shift"]
input_ns = [0.0, 0.680]

[[timing.port]]
name = "vio*"
modes = ["shift"]
input_ns = [0.0, 0.680]
output_ns = [0.0, 0.680]

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 0.680]

[[timing.port]]
name = "scan*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[mode]]
name = "func"
sdc = ["constraints/ldq_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ldq_top_shift.sdc"]

[[macro]]
name = "ldq_bank"
lef = "$bank_views/ldq_bank.lef"
gds = "$bank_gds"
lib = { slow = "$bank_views/ldq_bank_slow.lib", typical = "$bank_views/ldq_bank_typical.lib", fast = "$bank_views/ldq_bank_fast.lib" }

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/sim/fakeregfile_32x46.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis; bank chains pass straight through the top"

# Scan inputs pass straight through the top to the banks' chains. In the functional mode scan_en
# is held low, so no scan flop takes its scan input and the false-pathed port is never sampled.
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_bank*.scan_in"]
modes = ["func"]
reason = "scan_en is held low in the functional mode, so the banks' scan flops never sample their scan inputs"

# Register port crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_regport.u_front.req_level"]
reason = "the request level crosses into clk through a two-flop synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_regport.ack_level"]
reason = "the acknowledge level crosses back into rp_clk through a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_regport.u_front.req_we", "u_regport.u_front.req_addr", "u_regport.u_front.req_wdata"]
reason = "held from the request's rise until the handshake ends, and read only once the synchronised request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_regport.read_data"]
reason = "loaded only by an access, which needs the acknowledge low and the core out of reset, so held from the access until its handshake ends, a core reset included; sampled into rp_rdata only while rp_ack is low"

# Planted fault of the project's own four-state reset simulation
[[fault]]
patch = "tests/cases/faults/xprop_done_owed_no_reset.patch"
command = "make xprop"
says = "XPROP FAIL"

# Planted fault of the project's own top floorplan check
[[fault]]
patch = "tests/cases/faults/top_south_row_unmirrored.patch"
build = "make top-place"
command = "make check-top-floorplan"
says = "FAIL  orientation"
# The copy rebuilds the top from its floorplan, so it needs the synthesised netlist and the kit's Liberty.
needs = ["build/top/place.odb", "build/top/results/asap7/ldq_top/base/1_*", "build/top/synth.*", "build/platform/asap7/lib/NLDM/*"]

# Planted fault of the project's own threshold-voltage check
[[fault]]
patch = "tests/cases/faults/check_vt_top_limit_cut.patch"
command = "python3 scripts/check_vt.py --odb build/top/final.odb --design ldq_top"
says = "FAIL  SLVT share"
needs = ["build/top/final.odb"]
