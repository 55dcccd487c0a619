include = ["signoff/bwe.limits.toml", "signoff/bwe_bumps.toml"]
name = "bwe_r04"
design = "rev04/design.json"

[files]
synth = "build/r04/synth/bwe.v"
def = "build/flow/results/asap7/bwe/r04s/6_final.def"
gds = "build/flow/results/asap7/bwe/r04s/6_final.gds"

# kit macros with own simulation models, and power views without internal power tables
[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]
lib = { slow = "build/views/fakeram_256x64.lib", typical = "build/views/fakeram_256x64.lib", fast = "build/views/fakeram_256x64.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]
lib = { slow = "build/views/fakeregfile_128x64.lib", typical = "build/views/fakeregfile_128x64.lib", fast = "build/views/fakeregfile_128x64.lib" }

# scan flops and chains come in with the layout, after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps every register but the reset synchronizers for a scan flop and stitches the chains to scan_in and scan_out, which the RTL ties low"

# ingress bits that no packet field uses
[[allow]]
what = "unread_input"
names = ["fh_tdata[58]", "fh_tdata[59]"]
reason = "bits 59:58 fall between a header's type (63:60) and register data (47:16), and above the second beam of a beam beat (57:32); no packet reads them, so synthesis keeps no FIFO bit for them"

# clock-domain crossings of the ingress FIFO and the reset pins
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.read_gray", "u_fifo.write_gray"]
reason = "the FIFO pointers cross in Gray code, each bit through a two-flop synchronizer (bwe_sync)"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.g_entry[*].word"]
to = ["u_fifo.read_data"]
reason = "FIFO words are held in fronthaul flops and loaded into read_data only when the synchronized write pointer shows the entry written"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fh_rst_n"]
modes = ["func"]
reason = "each reset pin enters the fronthaul domain through its own two-flop synchronizer (bwe_reset_sync); in shift mode the pins are timed inputs"

[[crossing]]
scheme = "synchroniser"
from = ["u_fh_closed_reset_sync.stage", "u_fh_core_closed_reset_sync.stage", "u_core_side_reset_sync.stage"]
reason = "the core domain takes each reset from a fronthaul flop that follows the pin's fronthaul synchronizer, and returns its own reset state to the fronthaul domain from a core flop, each through a two-flop synchronizer (bwe_reset_order)"

# faults that the design review asks the bench to catch, planted in the frozen
# RTL and carried into the patched copy
[[fault]]
patch = "tests/faults/handover_idle.patch"
build = "make rev04-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/no_discard.patch"
build = "make rev04-sources"
fails = "bench"

# the clear ignores one select bit
[[fault]]
name = "clear_ignores_short_packets"
build = "make rev04-sources && patch -d build/rev04/src -p1 < tests/faults/eco1_clear_select.patch"
fails = "bench"

# a write to ERRORS counts as a type error
[[fault]]
name = "counts_errors_write"
build = "make rev04-sources && patch -d build/rev04/src -p1 < tests/faults/eco2_counts_errors_write.patch"
fails = "bench"

# of two type errors in consecutive cycles only the first counts
[[fault]]
name = "loses_back_to_back"
build = "make rev04-sources && patch -d build/rev04/src -p1 < tests/faults/eco2_loses_back_to_back.patch"
fails = "bench"

# a write to GAIN counts as a type error
[[fault]]
name = "counts_good_writes"
build = "make rev04-sources && patch -d build/rev04/src -p1 < tests/faults/eco2_counts_good_writes.patch"
fails = "bench"

# a write to 0x07 clears the counters that its data selects
[[fault]]
name = "unused_clears"
build = "make rev04-sources && patch -d build/rev04/src -p1 < tests/faults/eco2_unused_clears.patch"
fails = "bench"

# the core side takes the reset before the port is closed
[[fault]]
name = "core_reset_first"
build = "make rev04-sources && patch -d build/rev04/src -p1 < tests/faults/rev04_core_reset_first.patch"
fails = "bench"

[[mode]]
name = "func"
sdc = ["constraints/bwe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bwe_shift.sdc"]

# peak power: the back-to-back full-scale beam IDs of the workload run, with
# the beamformer reading every cycle, from the first header at the port to
# the last beam ID written
[power]
mode = "func"
from_ns = "peak_from_ns"
to_ns = "peak_to_ns"
