include = "signoff/layton_emb.limits.toml"
design = "eco/design.json"
patience = 4

[vars]
final = "6_final"

# Release 1.1 is release 1.0's routed database changed by the READ_LIMIT ECO, and files.synth is the
# new RTL synthesized with the flow's settings.
[files]
synth = "build/flow/results/asap7/layton_emb/v1_1/1_2_yosys.v"
odb = "build/flow/results/asap7/layton_emb/v1_1/$final.odb"
gds = "build/flow/results/asap7/layton_emb/v1_1/6_final.gds"

# ECO
[frozen]
start = "build/flow/results/asap7/layton_emb/base/5_2_route.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    "u_cfg_regs.read_limit*", "u_req_issue.outstanding_q*",
    "_086797_", "_086804_", "_086867_", "_086868_", "_086875_", "_086882_", "_086945_", "_086946_",
    "_086948_", "_086949_", "_086950_", "_086951_", "_086952_", "_086953_", "_086955_", "_086956_",
    "_086958_", "_086959_", "_086960_", "_086961_", "_086962_", "_086966_", "_086973_", "_086974_",
    "_086990_", "_086991_", "_086992_", "_086993_", "_086994_", "_086995_", "_086996_", "_086997_",
    "_086998_", "_086999_", "_087001_", "_087002_", "_087004_", "_087005_", "_087006_", "_087007_",
    "_087008_", "_087012_", "_087019_", "_087020_", "_087036_", "_087037_", "_087038_", "_087039_",
    "_087040_", "_087041_", "_087043_", "_087044_", "_087045_", "_087047_", "_087048_", "_087050_",
    "_087051_", "_087052_", "_087053_", "_087054_", "_087058_", "_087065_", "_087066_", "_087082_",
    "_087083_", "_087084_", "_087085_", "_087086_", "_087087_", "_087088_", "_087089_", "_087090_",
    "_087091_", "_087093_", "_087094_", "_087096_", "_087097_", "_087098_", "_087099_", "_087100_",
    "_087104_", "_087111_", "_087112_", "_087129_", "_087130_", "_087131_", "_087132_", "_087133_",
    "_087134_", "_087135_", "_087136_", "_087137_", "_087138_", "_087140_", "_087141_", "_087143_",
    "_087144_", "_087145_", "_087146_", "_087147_", "_087151_", "_087158_", "_087159_", "_087175_",
    "_087176_", "_087177_", "_087226_", "_087227_", "_087242_", "_087375_", "_087376_", "_087377_",
    "_105823_", "_105824_", "_105825_", "_105826_", "_111651_", "_111652_", "_111653_", "_111920_",
    "_111921_", "hold18155"
]
reason = """The 19 new registers of READ_LIMIT (read_limit and outstanding_q) are new sinks of the clock
tree, each on the leaf net of a neighbouring register, and no clock cell is added, moved or
resized. The 122 named cells are the gates of release 1.0 that drove only changed registers'
old fan-in and were swept as dead by the patch (flow/patch.py), one of them a hold buffer on such
a fan-in."""

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement; the RTL ties scan_out low"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["req_addr[0]", "req_addr[1]", "req_addr[2]", "req_addr[3]", "req_addr[4]", "req_addr[5]", "req_addr[6]"]
reason = "rows are 128 bytes and table bases are 128-byte aligned, so the low seven address bits are always zero"

[[allow]]
what = "unread_input"
names = ["idx_data[52]", "idx_data[53]", "idx_data[54]", "idx_data[55]", "idx_data[56]", "idx_data[57]", "idx_data[58]", "idx_data[59]", "idx_data[60]", "idx_data[61]", "idx_data[62]"]
reason = "bits 62 to 52 of the index word are reserved and ignored"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.cfg_request", "u_cfg_regs.cfg_acknowledge"]
reason = "the request and acknowledge lines of the four-phase APB handshake, each through its own sync_2ff"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.stage2"]
reason = "the synchronized core reset is synchronized again into pclk, so that the bridge ends an access to a core in reset with apb_pslverr"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.cfg_write_data", "u_apb_bridge.cfg_address", "u_apb_bridge.cfg_write"]
reason = "held by the bridge from before the request rises until the acknowledge is seen, and read by cfg_regs only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_regs.cfg_error", "u_cfg_regs.cfg_read_data"]
reason = "held by cfg_regs while the acknowledge is high, and taken by the bridge only on the synchronized acknowledge"

# HAND-OFF VIEWS
# The abstract, the timing models and the clock reports of the release are committed, and each
# release run compares them with the ones that make views has just built.
[[rebuilt]]
committed = "handoff/layton_emb.lef"
built = "build/views/layton_emb.lef"

[[rebuilt]]
committed = "handoff/layton_emb_*.lib"
built = "build/views/layton_emb_*.lib"

[[rebuilt]]
committed = "handoff/layton_emb_clock_*.txt"
built = "build/views/layton_emb_clock_*.txt"

# A model as the model writer leaves it, without the block's derated margins, must fail the view
# check, since the writer sets the block's derates aside and the inputs then read better than on
# the block.
[[fault]]
name = "model_without_margins"
build = "cp build/views/raw/layton_emb_func_slow.lib build/views/layton_emb_func_slow.lib"
command = "scripts/check_views --model func_slow --work build/check_views_fault --odb build/flow/results/asap7/layton_emb/v1_1/6_final.odb --spef build/flow/results/asap7/layton_emb/v1_1/6_final.spef"
says = "more optimistic than the block"
release = true
needs = ["build/flow/results/asap7/layton_emb/v1_1/6_final.odb", "build/flow/results/asap7/layton_emb/v1_1/6_final.spef",
         "build/views/layton_emb.lef", "build/views/layton_emb_func_slow.lib", "build/views/raw/layton_emb_func_slow.lib"]

# READ LIMIT FAULTS
# Each plants one change in the READ_LIMIT patch under eco/, and make eco_sources applies it again.
[[fault]]
patch = "tests/faults/read_limit_off_by_one.patch"    # the compare admits a request with limit reads outstanding
build = "make eco_sources"
fails = "bench"

[[fault]]
patch = "tests/faults/read_limit_zero_bypass.patch"   # a limit of 0 holds every request and any other limit caps nothing
build = "make eco_sources"
fails = "bench"

[[fault]]
patch = "tests/faults/read_limit_free_lost.patch"     # a freed entry is not subtracted, so the count only grows
build = "make eco_sources"
fails = "bench"

[[fault]]
patch = "tests/faults/read_limit_transfer_lost.patch" # a request transfer is not counted
build = "make eco_sources"
fails = "bench"

[[fault]]
patch = "tests/faults/read_limit_decode.patch"        # READ_LIMIT decoded at 0x00C
build = "make eco_sources"
fails = "bench"

[[fault]]
patch = "tests/faults/read_limit_reset.patch"         # the core reset sets the limit to 511
build = "make eco_sources"
fails = "bench"
