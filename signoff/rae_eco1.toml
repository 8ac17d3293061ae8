include = ["signoff/rae_eco1.limits.toml", "signoff/power_sources.toml"]
# the patched copy of rtl/ and tb/ (make eco_src)
design = "build/eco1/src/design.json"

# one-beat messages round-robin over 20 windows at 40 cycles of read latency: 99% of the lane rate
[[goal]]
figure = "bench_onebeat20_beats_per_kcycle"
min = 495

# the level's build folder: the patched copy's synthesis and layout
[vars]
flow = "eco1"

[files]
synth = "build/flow/$flow/synth/rae.v"
def = "build/flow/$flow/rae_final.def"
gds = "build/flow/$flow/rae_final.gds"

# full-load power over the sustained workload's traffic, which the drop analysis uses
[power]
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]
# the kit's view without its power, which make writes (scripts/macro_view.py): the specification
# assumes 1.5 mW a macro, which power.macro_mw adds
lib = { slow = "build/macro/fakeregfile_128x64.lib", typical = "build/macro/fakeregfile_128x64.lib", fast = "build/macro/fakeregfile_128x64.lib" }

[[mode]]
name = "func"
sdc = ["constraints/rae.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "func_aged"
sdc = ["constraints/rae.sdc"]
vars = { SIGNOFF_MODE = "func_aged" }

[[mode]]
name = "shift"
sdc = ["constraints/rae.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[mode]]
name = "shift_aged"
sdc = ["constraints/rae.sdc"]
vars = { SIGNOFF_MODE = "shift_aged" }

# scan, stitched after placement, and the clock gates' test enable
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the chains are stitched after the first global placement, so the RTL's scan ports are unconnected (scan_out tied low)"

# structure

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from its hclk flops to its clk flops"

[[allow]]
what = "unread_input"
names = ["in_hdr[107]", "in_hdr[108]", "in_hdr[109]", "in_hdr[110]", "in_hdr[111]", "in_hdr[112]", "in_hdr[113]",
         "in_hdr[114]", "in_hdr[115]", "in_hdr[116]", "in_hdr[117]", "in_hdr[118]", "in_hdr[119]", "in_hdr[120]",
         "in_hdr[121]", "in_hdr[122]", "in_hdr[123]", "in_hdr[124]", "in_hdr[125]", "in_hdr[126]", "in_hdr[127]"]
reason = "reserved header bits, ignored by the interface specification"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "AHB-Lite: only htrans[1] tells a transfer (NONSEQ, SEQ) from IDLE or BUSY"

# clock-domain crossings

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.request_toggle", "u_ahb.ack_toggle", "core_ready"]
reason = "control port handshake: request and acknowledge toggles and the core's ready level, each into a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.request_addr", "u_ahb.request_wdata", "u_ahb.request_write"]
reason = "request held in hclk registers while its toggle crosses; the core takes it once the synchronised toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.response_rdata", "u_ahb.response_err"]
reason = "response held in clk registers while the acknowledge toggle crosses; the port takes it once the synchronised toggle changes"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_resets.u_core_clk.capture", "u_resets.u_core_hclk.capture"]
reason = "core reset, asserted asynchronously and released through a synchroniser in each clock"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_resets.u_fabric_clk.capture", "u_resets.u_fabric_hclk.capture"]
reason = "fabric reset, asserted asynchronously and released through a synchroniser in each clock"

[[crossing]]
scheme = "other"
from = ["hresetn"]
to = ["u_ahb.early_valid"]
reason = "flag of an AHB address phase taken while the fabric reset is still being released, cleared by hresetn directly; the master is in the same reset and drives IDLE at the release edge, so the flag's input equals its reset value there and the release needs no synchroniser"

# faults
# Each is planted in rtl/, and the patched copy that the bench reads is written again from it.

# R2: retire takes the bank read port
# At two lanes the engine needs half a line a cycle, under the 0.8 that this leaves, so only the
# hazard unit bench at a line a cycle shows it.
[[fault]]
name = "r2_retire_reads_bank"
patch = "tests/faults/r2_retire_reads_bank.patch"
command = "bash tb/unit/run_hazard.sh"
says = "decision rate below 0.97 per cycle"
release = true

# R3: retry fence removed
[[fault]]
name = "r3_no_retry_fence"
patch = "tests/faults/r3_no_retry_fence.patch"
build = "make eco_src"
fails = "bench:run/test=epochs"
release = true

# R6: handshakes ignore raw rst_n
[[fault]]
name = "r6_raw_reset_ungated"
patch = "tests/faults/r6_raw_reset_ungated.patch"
build = "make eco_src"
fails = "bench:run/test=reset_core"
release = true

# R8: no reset union
[[fault]]
name = "r8_no_reset_union"
patch = "tests/faults/r8_no_reset_union.patch"
build = "make eco_src"
fails = "bench:run/test=reset_min"
release = true

# 13: window access behind a stall
[[fault]]
name = "f13_window_access_behind_stall"
patch = "tests/faults/f13_window_access_behind_stall.patch"
build = "make eco_src"
fails = "bench:run/test=firmware"
release = true

# 17: raw reset, no extra toggle flops
# The top bench's synchronisers resolve at once, so only the unit bench's late-resolving ones show it.
[[fault]]
name = "f17_raw_other_reset"
patch = "tests/faults/f17_raw_other_reset.patch"
command = "bash tb/unit/run_ahb.sh"
says = "late seed 1: fail, expected pass"
release = true

# E4: the matcher without its active-window stall
# At two lanes the table now has as many entries as the message table, so only the conflict run's
# case with closed windows holding their entries and message credits free shows it.
[[fault]]
name = "e4_no_active_window_stall"
patch = "tests/faults/e4_no_active_window_stall.patch"
build = "make eco_src"
fails = "bench:run/test=conflict"
release = true
