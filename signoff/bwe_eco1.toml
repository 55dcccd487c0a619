include = ["signoff/bwe.limits.toml", "signoff/bwe_bumps.toml"]
name = "bwe_eco1"
design = "eco/design.json"

[files]
synth = "build/eco1/synth/bwe.v"
def = "build/flow/results/asap7/bwe/eco1/6_final.def"
gds = "build/flow/results/asap7/bwe/eco1/6_final.gds"

[frozen]
start = "build/flow/results/asap7/bwe/eco/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "ECO 1 adds the gates of the ERRORS clear and the new ID to the signed-off layout of release 1.2 and routes only the nets whose pins changed; the function changes, so logic is not kept"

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

# targets of ECO 1, from the gate list of the change: 7 gates decode a write
# to ERRORS, 4 combine it with the select bits, 32 gate the D inputs of the
# four counters, and 7 decode a read of ID and gate st_tdata bits 1:0
[[goal]]
figure = "cells_added"
max = 50

# the change only adds gates
[[goal]]
figure = "cells_removed"
max = 0

# no start cell moves; the new cells go into free sites
[[goal]]
figure = "cells_moved"
max = 0

# the new paths start and end at registers of the register block with over
# 150 ps of setup slack, so no timing repair is planned
[[goal]]
figure = "cells_resized"
max = 0

# the 50 new nets, the 34 old D nets that lose their flop, and the 28
# register outputs and 4 reset terms that gain a load
[[goal]]
figure = "nets_rerouted"
max = 116
