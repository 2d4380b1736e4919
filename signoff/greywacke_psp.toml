include = "signoff/greywacke_psp.limits.toml"
design = "design.json"
patience = 4

# The layout under judgement, the final one unless -D stage names an earlier database, and -D build
# another build folder
[vars]
build = "build/greywacke_psp"
stage = "final"

[files]
synth = "$build/synth.v"
odb = "$build/$stage.odb"
gds = "$build/final.gds"

# Modes, one SDC read with SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["constraints/greywacke_psp.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/greywacke_psp.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/greywacke_psp.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/greywacke_psp.sdc"]

# Memories, with the project's own models since the kit ships none that fit
# Power and timing read run-time copies of the kit views without internal power or leakage (make
# macro-views), so that each memory counts exactly its power under [power] and the timing tables stay the kit's.
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]
lib = "build/greywacke_psp/macro_views/fakeregfile_128x64.lib"

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]
lib = "build/greywacke_psp/macro_views/fakeregfile_64x64.lib"

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]
lib = "build/greywacke_psp/macro_views/fakeram7_64x256.lib"

# Drivers and loads
# Every input is driven like a neighbor's BUFx4 port buffer, and an abutting link-layer input takes
# about 2 fF with its few um of wire.
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2.0

# A crossbar output drives a repeater across the channel, about 25 um away.
[[timing.port]]
name = ["xrq_*", "xrs_*"]
load_ff = 6.0

# Test-mode budgets
# In shift the tester drives and strobes every functional pin at half the 10 ns period, as it does the
# scan ports.
[[timing.port]]
name = ["lrx_*", "ltx_*", "bis_*", "bir_*", "xrq_*", "xrs_*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# With test_mode high the TAP registers run on core_clk, and the tester times their pins at half the
# core period.
[[timing.port]]
name = ["tms", "tdi", "tdo", "tdo_en"]
modes = ["shift", "capture"]
input_ns = [0.0, 0.4444]
output_ns = [0.0, 0.4444]

# Scan inputs in capture, timed at half the core period
[[timing.port]]
name = ["scan_in*"]
modes = ["capture"]
input_ns = [0.0, 0.4444]

# Outside shift the tester does not strobe the scan outputs. Each follows its scan-out latch, which opens
# half a cycle after the mean arrival, and keeps 100 ps for the wire to the test controller.
[[timing.port]]
name = ["scan_out*"]
modes = ["func", "capture", "mbist"]
output_ns = [0.0, 0.1]

# TAP and scan outputs drive the chip's test wiring to its TAP chain and test controller.
[[timing.port]]
name = ["tdo", "tdo_en", "scan_out*"]
load_ff = 4.0

# In shift the reset bypasses its synchronizer, and the tester drives it like a scan input at half
# the period.
[[timing.port]]
name = ["core_rst_n"]
modes = ["shift"]
input_ns = [0.0, 5.0]

# Scan ports that the flow adds and stitches
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the RTL declares the scan ports with the outputs tied low, and the flow swaps in scan flops and stitches the chains after placement"

# Lockup latches of the scan chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches hold each scan bit for half a shift cycle where a chain crosses from one clock-gate branch to another or into the TCK domain, and at each scan-out"

# Header bits the block drives constant or never reads, as the interface gives them
[[allow]]
what = "constant_output"
names = ["bis_hdr[0]", "bis_hdr[1]", "bis_hdr[2]", "bis_hdr[3]"]
reason = "the BISnp opcode field always carries BISnpInv (4'h1), the only snoop the block sends"

[[allow]]
what = "unread_input"
names = ["bir_hdr[0]", "bir_hdr[1]", "bir_hdr[2]", "bir_hdr[3]"]
reason = "every BIRsp opcode is taken as BIRspI, so the opcode field is not decoded"

[[allow]]
what = "unread_input"
names = ["xrs_hdr[32]", "xrs_hdr[33]", "xrs_hdr[34]", "xrs_hdr[35]"]
reason = "the source device field of a crossbar response is not forwarded to the host and selects nothing"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["core_reset_sync.stage1_reg"]
modes = ["func", "mbist"]
reason = "the core reset is asserted asynchronously and released through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["tap.control_reg"]
to = ["start_sync.stage1_reg"]
reason = "the MBIST start bit is a level held in the TAP control register and synchronized into core_clk"

[[crossing]]
scheme = "qualified"
from = ["tap.control_reg"]
to = ["mbist.mbist_select_reg"]
reason = "the memory select is loaded only on the rising edge of the synchronized start bit, and the TAP holds it while the start bit is high"

[[crossing]]
scheme = "synchroniser"
from = ["tap.in_reset_reg"]
to = ["tap_reset_sync.stage1_reg"]
reason = "the TAP's Test-Logic-Reset flag is a level synchronized into core_clk, where it arms the MBIST start after a core reset"

[[crossing]]
scheme = "synchroniser"
from = ["mbist.done_reg"]
reason = "the MBIST done level is synchronized into tck for the status register"

[[crossing]]
scheme = "qualified"
from = ["mbist.fail_reg", "mbist.first_fail_address_reg"]
to = ["tap.dr_shift_reg"]
reason = "the status register captures the fail mask and address only while the synchronized done bit is high. They change only at a start, which the TAP loads at least seven tck cycles before it can next capture the status, and a core reset leaves them as they are"

[power]
workload = "test=workload"

# Feed points under the bumps, written by scripts/bump_sources.py
# The 50 um bump array is centred on the die in 6 columns and 3 rows, with VDD at the south-west site (32.599, 13.585 um).
# VDD and VSS alternate in a checkerboard. Each 16 um pad feeds its net where an M9 strap crosses an M8 strap beneath it.
sources.VDD = [
    # bump at (32.599, 13.585)
    ["M9", 25.48, 9.88], ["M9", 25.48, 15.08], ["M9", 25.48, 20.28],
    ["M9", 30.68, 9.88], ["M9", 30.68, 15.08], ["M9", 30.68, 20.28],
    ["M9", 35.88, 9.88], ["M9", 35.88, 15.08], ["M9", 35.88, 20.28],
    # bump at (132.599, 13.585)
    ["M9", 129.48, 9.88], ["M9", 129.48, 15.08], ["M9", 129.48, 20.28],
    ["M9", 134.68, 9.88], ["M9", 134.68, 15.08], ["M9", 134.68, 20.28],
    # bump at (232.599, 13.585)
    ["M9", 228.28, 9.88], ["M9", 228.28, 15.08], ["M9", 228.28, 20.28],
    ["M9", 233.48, 9.88], ["M9", 233.48, 15.08], ["M9", 233.48, 20.28],
    ["M9", 238.68, 9.88], ["M9", 238.68, 15.08], ["M9", 238.68, 20.28],
    # bump at (82.599, 63.585)
    ["M9", 77.48, 56.68], ["M9", 77.48, 61.88], ["M9", 77.48, 67.08],
    ["M9", 82.68, 56.68], ["M9", 82.68, 61.88], ["M9", 82.68, 67.08],
    ["M9", 87.88, 56.68], ["M9", 87.88, 61.88], ["M9", 87.88, 67.08],
    # bump at (182.599, 63.585)
    ["M9", 176.28, 56.68], ["M9", 176.28, 61.88], ["M9", 176.28, 67.08],
    ["M9", 181.48, 56.68], ["M9", 181.48, 61.88], ["M9", 181.48, 67.08],
    ["M9", 186.68, 56.68], ["M9", 186.68, 61.88], ["M9", 186.68, 67.08],
    # bump at (282.599, 63.585)
    ["M9", 280.28, 56.68], ["M9", 280.28, 61.88], ["M9", 280.28, 67.08],
    ["M9", 285.48, 56.68], ["M9", 285.48, 61.88], ["M9", 285.48, 67.08],
    # bump at (32.599, 113.585)
    ["M9", 25.48, 108.68], ["M9", 25.48, 113.88], ["M9", 25.48, 119.08],
    ["M9", 30.68, 108.68], ["M9", 30.68, 113.88], ["M9", 30.68, 119.08],
    ["M9", 35.88, 108.68], ["M9", 35.88, 113.88], ["M9", 35.88, 119.08],
    # bump at (132.599, 113.585)
    ["M9", 129.48, 108.68], ["M9", 129.48, 113.88], ["M9", 129.48, 119.08],
    ["M9", 134.68, 108.68], ["M9", 134.68, 113.88], ["M9", 134.68, 119.08],
    # bump at (232.599, 113.585)
    ["M9", 228.28, 108.68], ["M9", 228.28, 113.88], ["M9", 228.28, 119.08],
    ["M9", 233.48, 108.68], ["M9", 233.48, 113.88], ["M9", 233.48, 119.08],
    ["M9", 238.68, 108.68], ["M9", 238.68, 113.88], ["M9", 238.68, 119.08],
]
sources.VSS = [
    # bump at (82.599, 13.585)
    ["M9", 80.08, 7.28], ["M9", 80.08, 12.48], ["M9", 80.08, 17.68],
    ["M9", 85.28, 7.28], ["M9", 85.28, 12.48], ["M9", 85.28, 17.68],
    # bump at (182.599, 13.585)
    ["M9", 178.88, 7.28], ["M9", 178.88, 12.48], ["M9", 178.88, 17.68],
    ["M9", 184.08, 7.28], ["M9", 184.08, 12.48], ["M9", 184.08, 17.68],
    ["M9", 189.28, 7.28], ["M9", 189.28, 12.48], ["M9", 189.28, 17.68],
    # bump at (282.599, 13.585)
    ["M9", 277.68, 7.28], ["M9", 277.68, 12.48], ["M9", 277.68, 17.68],
    ["M9", 282.88, 7.28], ["M9", 282.88, 12.48], ["M9", 282.88, 17.68],
    ["M9", 288.08, 7.28], ["M9", 288.08, 12.48], ["M9", 288.08, 17.68],
    # bump at (32.599, 63.585)
    ["M9", 28.08, 59.28], ["M9", 28.08, 64.48], ["M9", 28.08, 69.68],
    ["M9", 33.28, 59.28], ["M9", 33.28, 64.48], ["M9", 33.28, 69.68],
    ["M9", 38.48, 59.28], ["M9", 38.48, 64.48], ["M9", 38.48, 69.68],
    # bump at (132.599, 63.585)
    ["M9", 126.88, 59.28], ["M9", 126.88, 64.48], ["M9", 126.88, 69.68],
    ["M9", 132.08, 59.28], ["M9", 132.08, 64.48], ["M9", 132.08, 69.68],
    ["M9", 137.28, 59.28], ["M9", 137.28, 64.48], ["M9", 137.28, 69.68],
    # bump at (232.599, 63.585)
    ["M9", 225.68, 59.28], ["M9", 225.68, 64.48], ["M9", 225.68, 69.68],
    ["M9", 230.88, 59.28], ["M9", 230.88, 64.48], ["M9", 230.88, 69.68],
    ["M9", 236.08, 59.28], ["M9", 236.08, 64.48], ["M9", 236.08, 69.68],
    # bump at (82.599, 113.585)
    ["M9", 80.08, 111.28], ["M9", 80.08, 116.48],
    ["M9", 85.28, 111.28], ["M9", 85.28, 116.48],
    # bump at (182.599, 113.585)
    ["M9", 178.88, 111.28], ["M9", 178.88, 116.48],
    ["M9", 184.08, 111.28], ["M9", 184.08, 116.48],
    ["M9", 189.28, 111.28], ["M9", 189.28, 116.48],
    # bump at (282.599, 113.585)
    ["M9", 277.68, 111.28], ["M9", 277.68, 116.48],
    ["M9", 282.88, 111.28], ["M9", 282.88, 116.48],
    ["M9", 288.08, 111.28], ["M9", 288.08, 116.48],
]
