# Sign-off of one bank partition
include = "signoff/ldq_bank.limits.toml"
design = "designs/ldq_bank.json"

[files]
synth = "build/bank/synth.v"
odb = "build/bank/final.odb"
gds = "build/bank/final.gds"

# Port budgets of the partition, from the cycle plan in the specification. The shift mode keeps
# the same figures, since both modes read one file of port delays.
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "ins_*"
input_ns = [0.0, 0.85]

[[timing.port]]
name = "chk_*"
input_ns = [0.0, 0.85]

[[timing.port]]
name = "ret_*"
input_ns = [0.0, 0.60]

[[timing.port]]
name = "flush_*"
input_ns = [0.0, 0.60]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.60]

[[timing.port]]
name = "rej_*"
output_ns = [0.0, 0.70]

[[timing.port]]
name = "res_*"
output_ns = [0.0, 0.85]

[[timing.port]]
name = "evict_*"
output_ns = [0.0, 0.85]

[[timing.port]]
name = "scan*"
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[mode]]
name = "func"
sdc = ["constraints/ldq_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ldq_bank_shift.sdc"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/sim/fakeregfile_32x46.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into four chains by the flow after synthesis"

# Planted faults of the project's own checks
[[fault]]
patch = "tests/cases/faults/check_macros_withdrawn_lef.patch"
command = "python3 scripts/check_macros.py --level bank --netlist build/bank/synth.v --settings flow/bank/config.mk"
says = "FAIL"
needs = ["build/bank/synth.v"]

[[fault]]
patch = "tests/cases/faults/check_floorplan_routing_layer.patch"
command = "python3 scripts/check_floorplan.py --odb build/bank/place.odb --config flow/bank/config.mk"
says = "FAIL routing layers"
needs = ["build/bank/place.odb"]

[[fault]]
patch = "tests/cases/faults/check_vt_bank_slvt_cells.patch"
build = "openroad -no_init -no_splash -exit -python tests/cases/faults/check_vt_slvt_swap.py build/bank/final.odb"
command = "python3 scripts/check_vt.py --odb build/bank/final.odb --design ldq_bank"
says = "FAIL  SLVT share"
needs = ["build/bank/final.odb"]
