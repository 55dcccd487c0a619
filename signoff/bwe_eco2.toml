include = ["signoff/bwe.limits.toml", "signoff/bwe_bumps.toml"]
name = "bwe_eco2"
design = "eco2/design.json"

[files]
synth = "build/eco2/synth/bwe.v"
def = "build/flow/results/asap7/bwe/eco2/6_final.def"
gds = "build/flow/results/asap7/bwe/eco2/6_final.gds"

[frozen]
start = "build/flow/results/asap7/bwe/spare/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["V6", "M7", "V7", "M8", "V8", "M9"]
reason = "ECO 2 makes revision 03 by rewiring five spare cells of the spare base and the D pins of two registers in metal and vias. The router rewrites the whole wire of each of the 13 nets: the new wires and the wires removed from the spare base (the output of the AND gate of ID bit 0, which loses its only load, reached M6) lie in V1 to V5 and M2 to M6, which the change needs. V6 to M9 are held here. M1 is held by the changed-mask check (make mask-diff), which finds no difference in it: the new V1 vias land inside the cells' M1 pins, and this check counts each of them as an M1 change"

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
# RTL and carried into the patched copy
[[fault]]
patch = "tests/faults/handover_idle.patch"
build = "make eco2-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/no_discard.patch"
build = "make eco2-sources"
fails = "bench"

# the clear ignores one select bit
[[fault]]
name = "clear_ignores_short_packets"
build = "make eco2-sources && patch -d build/eco2/src -p1 < tests/faults/eco1_clear_select.patch"
fails = "bench"

# a write to ERRORS counts as a type error
[[fault]]
name = "counts_errors_write"
build = "make eco2-sources && patch -d build/eco2/src -p1 < tests/faults/eco2_counts_errors_write.patch"
fails = "bench"

# of two type errors in consecutive cycles only the first counts
[[fault]]
name = "loses_back_to_back"
build = "make eco2-sources && patch -d build/eco2/src -p1 < tests/faults/eco2_loses_back_to_back.patch"
fails = "bench"

# a write to GAIN counts as a type error
[[fault]]
name = "counts_good_writes"
build = "make eco2-sources && patch -d build/eco2/src -p1 < tests/faults/eco2_counts_good_writes.patch"
fails = "bench"

# a write to 0x07 clears the counters that its data selects
[[fault]]
name = "unused_clears"
build = "make eco2-sources && patch -d build/eco2/src -p1 < tests/faults/eco2_unused_clears.patch"
fails = "bench"

[[mode]]
name = "func"
sdc = ["constraints/bwe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bwe_shift.sdc"]

# peak power: the back-to-back full-scale beam IDs of the workload run, with
# the beamformer reading every cycle, from the first header at the port to the
# last beam ID written; this bench prints no window, so the times are those
# that the window's figures gave on it (Runs, run 39)
[power]
mode = "func"
from_ns = 126.07
to_ns = 3088

# targets of ECO 2, from the gate and net lists of revision 03 in the
# specification: five spares and two register pins rewired, nothing placed
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# five new gate outputs, four decodes and the old event net, the cluster's
# tie net, and the old D net and the AND gate's output of ID bit 0
[[goal]]
figure = "nets_rerouted"
max = 13
