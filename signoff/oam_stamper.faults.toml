# own checks on their bad inputs
[[fault]]
name = "channels_wide"
build = "cp tests/cases/bad_top_floorplan.def build/top/final.def && cp tests/cases/partition_outline.lef build/pipe/oam_pipe.lef"
command = "make check-channels FLOW_THREADS=1 CHECK_TOP_DEF=build/top/final.def"
says = "channels over 12 um or closed: u_pipe_w2 to u_pipe_w1 20.000 um"
needs = ["build/top/final.def"]

[[fault]]
name = "halo_intrusion"
build = "cp tests/cases/pll_halo_intrusion.def build/top/final.def && cp tests/cases/partition_outline.lef build/pipe/oam_pipe.lef"
command = "make check-halo FLOW_THREADS=1 CHECK_TOP_DEF=build/top/final.def"
says = "halo: {u_near (INVx1_ASAP7_75t_R)} {crossing on M4}"
needs = ["build/top/final.def"]

[[fault]]
name = "targets_partition_off_grid"
build = "cp tests/cases/shifted_partition.def build/top/final.def && cp tests/cases/partition_pins.lef build/pipe/oam_pipe.lef"
command = "make check-targets FLOW_THREADS=1 CHECK_TOP_DEF=build/top/final.def CHECK_PIPE_DEF=build/pipe/final.def"
says = "check fault: u_pipe_e1: pin centres 0.018 um off the top's M5 tracks"
needs = ["build/top/final.def", "build/pipe/final.def"]

# The SLVT case is a netlist and the check reads the DEFs, so the partition's cells are made
# SLVT in its DEF instead.
[[fault]]
name = "slvt_partition"
build = "sed -i -E 's/_ASAP7_75t_(R|L) /_ASAP7_75t_SL /' build/pipe/final.def"
command = "make check-slvt CHECK_TOP_DEF=build/top/final.def CHECK_PIPE_DEF=build/pipe/final.def"
says = "(limit 35%): FAIL"
needs = ["build/top/final.def", "build/pipe/final.def"]

# The scan cases are netlists of a module of their own, so the cut of
# tests/cases/scan_unlinked_flop.v is made in a spine chain of the top's netlist instead.
[[fault]]
name = "scan_shift_unlinked_flop"
build = "python3 tests/faults/unlink_scan_flop.py build/top/final.v"
command = "make scan-shift SCAN_PIPE_NETLIST=build/pipe/final.v SCAN_TOP_NETLIST=build/top/final.v VERIFY_DIR=build/verify VERIFY_THREADS=1"
says = "error: chain of scan_out["
needs = ["build/top/final.v", "build/pipe/final.v"]

[[fault]]
name = "reset_x_pll_enable"
build = "patch -p1 < tests/cases/reset_x_pll_enable.patch"
command = "make reset-xcheck VERIFY_DIR=build/verify VERIFY_THREADS=1"
says = "RESET X FAIL"

# The sessions' sub-makes are told not to rebuild the routed databases. Where the flat
# parasitics are not yet extracted, the copy extracts them from those databases, which a
# copy of a project over 3 GB holds only when they are named here.
[[fault]]
name = "flat_timing_partition_one_net"
build = "cp tests/cases/flat_partition_one_net.spef build/flat/pipe_SS.spef"
command = "make flat-timing FLOW_THREADS=1 MAKE='make -o build/top/final.odb -o build/pipe/final.odb'"
says = "check parasitics/func/SS: FAIL"
needs = ["build/flat/*.spef", "build/top/final.v", "build/pipe/final.v", "build/top/final.odb", "build/pipe/final.odb"]

[[fault]]
name = "top_views_missing_port"
build = "cp tests/cases/views_missing_port.lib build/top/views/oam_stamper_SS.lib"
command = "make top-views-check FLOW_THREADS=1"
says = "check liberty build/top/views/oam_stamper_SS.lib: FAIL 1 ports missing: out2_err"
needs = ["build/top/views/*", "build/pipe/views/*", "build/pipe/oam_pipe_*.lib", "build/pipe/final.v", "build/pipe/final.def",
  "build/top/final.def", "build/top/final.gds"]

# The IR sum reads the voltage files inside the sign-off runs' folders, which a copy of the
# project leaves out, so it has no fault here. make ir-bad-input holds it to its bad case.

# hazards of the design review
[[fault]]
name = "east_partition_r0"
build = "sed -i -E 's/^(\\s*- u_pipe_e1 oam_pipe \\+ FIXED \\( [0-9]+ [0-9]+ \\)) FN ;/\\1 N ;/' build/top/final.def && grep -q 'u_pipe_e1 oam_pipe + FIXED ( [0-9]* [0-9]* ) N ;' build/top/final.def"
command = "make check-targets FLOW_THREADS=1 CHECK_TOP_DEF=build/top/final.def CHECK_PIPE_DEF=build/pipe/final.def"
says = "check fault: u_pipe_e1 is R0"
needs = ["build/top/final.def", "build/pipe/final.def"]

[[fault]]
patch = "tests/faults/bridge_waits_for_stopped_core.patch"
fails = "bench:run/test=pll"
