# Iocaste-NCT sign-off configuration of release 1.4
include = "signoff/iocaste_nct.limits.toml"
design = "build/gates/design.json"

# Three modes and two corners for each take longer than the default time-outs
patience = 2

# The layout is the flow's run of the RTL, followed by the clock and gate
# stages of releases 1.1 and 1.2 as scripted stages of the same run
[vars]
results = "build/flow/orfs/results/asap7/iocaste_nct/sram_gates"
base = "build/flow/orfs/results/asap7/iocaste_nct/base"

# The router's database goes to sign-off as DEF, which OpenROAD reads
[files]
synth = "build/gates/synth/iocaste_nct.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

# The test modes are timed at the slow and fast corners, since typical clock slew is judged in func
[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
corners = ["SS", "FF"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]
corners = ["SS", "FF"]

# The kit's SRAM abstracts and typical Liberty, with our own models
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib" }
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib" }
model = ["models/fakeram7_64x256.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan; after global placement the eight chains are stitched from scan_in to scan_out, and scan_en drives every scan enable and the test enables of the register clock gates; the OCC gates and the macro clock gates keep theirs low"

# Crossings: event FIFO
[[crossing]]
scheme = "synchroniser"
from = ["u_event_fifo.wr_gray", "u_event_fifo.rd_gray"]
reason = "Gray-coded pointers of the event FIFO, of which one bit changes per word"

[[crossing]]
scheme = "synchroniser"
from = ["u_event_fifo.rd_clear", "u_event_fifo.wr_cleared"]
reason = "request and answer of the pointer clear that follows a core reset, levels that each side holds until it sees the other's"

# Crossings: page-map writes
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_map_writer.map_wr_req", "u_core.u_map_writer.map_ready", "u_link.u_page_map.map_wr_gnt"]
reason = "request, grant and sweep-done level of the page-map write handshake"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_map_writer.map_batch_set", "u_core.u_map_writer.map_batch_ways"]
to = ["u_link.u_page_map.hold_set", "u_link.u_page_map.hold_ways"]
reason = "the set and way mask of each write in a batch of map writes, loaded as the request rises and held by the core until the grant falls, and taken by the link when its synchronized request is seen"

# Crossings: register access from APB
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.lnk_acc_req", "u_apb_regs.cor_acc_req", "u_lnk_acc.ack", "u_cor_acc.ack", "u_lnk_acc.reset_seen", "u_cor_acc.reset_seen"]
reason = "level handshakes between the APB side and the register access targets, idle at zero on both sides"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.acc_write", "u_apb_regs.acc_addr", "u_apb_regs.acc_wdata"]
reason = "request fields held while the request is high, and taken by the target when its synchronized request starts the access"

[[crossing]]
scheme = "qualified"
from = ["u_lnk_acc.rdata", "u_cor_acc.rdata"]
reason = "read data held while the acknowledge is high, and taken by the APB side on the synchronized acknowledge"

# Crossings: configuration
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.enable"]
reason = "the tracer enable, synchronized into the link and core domains"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.db_page_high", "u_apb_regs.db_page_low", "u_apb_regs.dstrd", "u_apb_regs.lba_shift"]
reason = "configuration that may change only while the tracer is disabled, and is used only under the synchronized enable"

# Crossings: resets and test inputs
[[crossing]]
scheme = "reset"
from = ["lnk_rst_n", "cor_rst_n", "apb_rst_n"]
modes = ["func"]
reason = "each domain reset is asserted asynchronously and released through its own two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["lnk_rst_n", "cor_rst_n", "apb_rst_n"]
modes = ["shift", "capture"]
reason = "the tester drives the resets, which reach the same synchronizers with no test bypass"

[[crossing]]
scheme = "static"
from = ["test_lnk_pulses", "test_cor_pulses"]
reason = "pulse counts are set before a test and held through it, and each OCC reads them only after the synchronized fall of scan_en"

# Netlist structure
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable"]
reason = "accesses are whole words, and the APB slave starts each access in its setup phase, so it never reads the byte address or PENABLE"

# Power
[power]
workload = "test=workload"

# Hand-off views of release 1.4, committed and built by make views
[[rebuilt]]
committed = "views/iocaste_nct.lef"
built = "build/views/iocaste_nct.lef"

[[rebuilt]]
committed = "views/iocaste_nct_*.lib"
built = "build/views/iocaste_nct_*.lib"

# Planted faults
# The scan, unknown-output and layout checks write their own bad case, which the
# build copies over the layout's file. The clock report and the reset fault are
# planted inside the run, so the build switches them on in the copy's script.
[[fault]]
name = "occ_extra_pulse"
build = "patch --batch --fuzz=0 -p1 -d build/gates < tests/occ/extra_pulse.patch"
command = "tests/occ/run.sh --simulator verilator --rtl build/gates/rtl"
says = "1 capture pulses, programmed 0"

# The OCC cases catch the scan select that mutant 28 of this configuration's
# all draw ties low, which the testbench, in functional mode, cannot see
[[fault]]
name = "occ_scan_select_stuck"
build = "patch --batch --fuzz=0 -p1 -d build/gates < tests/occ/scan_select_stuck.patch"
command = "tests/occ/run.sh --simulator verilator --rtl build/gates/rtl"
says = "56 failed"

[[fault]]
name = "occ_netlist_gate_open"
build = "tests/occ/netlist_bug.sh $results/6_final.v $results/6_final.v"
command = "tests/occ/run.sh --netlist $results/6_final.v"
says = "capture pulses, programmed 0"
needs = ["$results/6_final.v"]

[[fault]]
name = "scan_chain_cut"
build = "tests/scan/run.sh --netlist $results/6_final.v --map $results/scan_chains.map --bad cut && cp build/scan_cut/netlist.v $results/6_final.v"
command = "tests/scan/run.sh --netlist $results/6_final.v --map $results/scan_chains.map"
says = "FAIL: 1 of 8 chains shifted wrongly"
needs = ["$results/6_final.v"]

[[fault]]
name = "scan_chain_length"
build = "tests/scan/run.sh --netlist $results/6_final.v --map $results/scan_chains.map --bad length && cp build/scan_length/scan_chains.map $results/scan_chains.map && touch -r $results/6_final.v $results/scan_chains.map"
command = "tests/scan/run.sh --netlist $results/6_final.v --map $results/scan_chains.map"
says = "FAIL: 1 of 8 chains shifted wrongly"
needs = ["$results/6_final.v"]

# The clock report's fault reads the parasitics of the views, which make
# signoff builds before the run: the copies in which the faults run leave out
# the run's own output folder, and with it the sign-off's parasitics (run 37).
# The command links them under the names that the clock report reads, in the
# clean copy as in the faulty one.
[[fault]]
name = "clock_report_late_register"
build = "sed -i 's/^planted=0$/planted=1/' scripts/clock_report.sh && grep -qx 'planted=1' scripts/clock_report.sh"
command = "mkdir -p build/fault_spef && ln -sf ../views/iocaste_nct_SS.spef build/fault_spef/SS.spef && ln -sf ../views/iocaste_nct_FF.spef build/fault_spef/FF.spef && scripts/clock_report.sh --def $results/6_final.def --spef-dir build/fault_spef --modes func --out clocks/fault"
says = "clock_report: FAIL"
needs = ["$results/6_final.def", "build/views/iocaste_nct_SS.spef", "build/views/iocaste_nct_FF.spef"]

[[fault]]
name = "floorplan_bad_case"
build = "cp tests/cases/floorplan_bad/placed.def $base/3_place.def && cp tests/cases/floorplan_bad/placed.def $base/2_floorplan.def && cp tests/cases/floorplan_bad/config.mk flow/config.mk"
command = "python3 scripts/check_floorplan.py --placed $base/3_place.def --floorplan $base/2_floorplan.def --config flow/config.mk"
says = "floorplan check: FAIL (macro places, pin edges)"
needs = ["$base/3_place.def", "$base/2_floorplan.def"]

[[fault]]
name = "layout_stats_slvt"
build = "scripts/layout_stats.sh --def $results/6_final.def --bad slvt && cp build/stats/bad_slvt.def $results/6_final.def"
command = "scripts/layout_stats.sh --def $results/6_final.def"
says = "Check slvt_share: FAIL"
needs = ["$results/6_final.def"]

[[fault]]
name = "xcheck_reset"
build = "sed -i 's/^plusargs=()$/plusargs=(+bad_reset)/' tests/xcheck/run.sh && grep -qx 'plusargs=(+bad_reset)' tests/xcheck/run.sh"
command = "tests/xcheck/run.sh --netlist $results/6_final.v"
says = "xcheck: trc_valid unknown in"
needs = ["$results/6_final.v"]

[[fault]]
name = "xcheck_cut"
build = "tests/xcheck/run.sh --netlist $results/6_final.v --bad cut && cp build/xcheck/bad_cut/cut.v $results/6_final.v"
command = "tests/xcheck/run.sh --netlist $results/6_final.v"
says = "xcheck: trc_valid unknown in"
needs = ["$results/6_final.v"]

[[fault]]
name = "gate_wrong_enable"
build = "patch --batch --fuzz=0 -p2 -d build/gates/rtl < tests/gates/wrong_enable.patch"
command = "tests/gates/run.sh --rtl build/gates/rtl reset_link"
says = "GATE CHECK FAIL"
