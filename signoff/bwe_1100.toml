include = ["signoff/bwe_1100.limits.toml", "signoff/bwe_bumps.toml"]
name = "bwe_1100"
design = "design_1100.json"

[files]
synth = "build/g1100/synth/bwe.v"
def = "build/flow/results/asap7/bwe/g1100/6_final.def"
gds = "build/flow/results/asap7/bwe/g1100/6_final.gds"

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
reason = "each reset pin enters each clock domain through its own two-flop synchronizer (bwe_reset_sync); in shift mode the pins are timed inputs"

# faults that the design review asks the bench to catch, planted in the frozen
# RTL and carried into the patched copy of revision 02
[[fault]]
patch = "tests/faults/handover_idle.patch"
build = "make eco-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/no_discard.patch"
build = "make eco-sources"
fails = "bench"

# the clear ignores one select bit
[[fault]]
name = "clear_ignores_short_packets"
build = "make eco-sources && patch -d build/eco1/src -p1 < tests/faults/eco1_clear_select.patch"
fails = "bench"

[[mode]]
name = "func"
sdc = ["constraints/bwe_1100_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bwe_shift.sdc"]

# peak power: the back-to-back full-scale beam IDs of the workload run, with
# the beamformer reading every cycle, from the first header at the port to the
# last beam ID written; this bench prints no window, so the times are those
# that the window's figures gave on it (Runs, run 39)
[power]
mode = "func"
from_ns = 123.51
to_ns = 2817.9
