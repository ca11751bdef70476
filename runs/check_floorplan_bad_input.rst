Floorplan check on a bad input
==============================

``scripts/check_floorplan.tcl`` holds a level's floorplan and placed design,
and the flow settings that it is given, to the floorplan and scan targets. It
was run once on a placed slice that had been damaged on purpose, and once on
a build folder with nothing in it.

The damaged input was the slice's ``place.def`` with the first history macro
turned from MY to R0, so that its pins face away from its partner, and it was
given ``MAX_ROUTING_LAYER=M7`` in place of the partition's M6::

  sed -e 's/\(g_pair\\\[0\\\]\.g_macro\\\[0\\\]\.u_macro\.u_macro fakeram_256x64 .*\) FN ;/\1 N ;/' \
    build/corr_slice/place.def > build/flatfish/check_bad/place.def
  CHECK_LEVEL=corr_slice CHECK_DIR=build/flatfish/check_bad MAX_ROUTING_LAYER=M7 SCAN_CHAINS=4 \
    openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl

Both faults were found, and the run exited with 1::

  FAIL routing/flow_setting   MAX_ROUTING_LAYER is M7, the level routes up to M6
  FAIL macros/history         8 history macros along the north edge in pairs whose pins face a shared channel; not so: {u_history.g_pair\[0\].g_macro\[0\].u_macro.u_macro} {u_history.g_pair\[0\].g_macro\[1\].u_macro.u_macro}
  FLOORPLAN CHECK FAIL corr_slice: 15 of 17 passed

On an empty build folder the check stopped before judging anything, and
exited with 1::

  FLOORPLAN CHECK CANNOT RUN: build/flatfish/check_empty/floorplan.def is missing

==========================  ==========  ================  ============
Input                       Exit code   Items passed      Items failed
==========================  ==========  ================  ============
slice as placed             0           17 of 17          none
slice, macro turned, M7     1           15 of 17          2
empty build folder          1           none              cannot run
==========================  ==========  ================  ============

The items on the top level (channels, reserved tracks, chains joined with the
partitions', clock domains of the chains) were seen to fail on the top's
first placement for real causes, which ``flatfish_floorplan.rst`` records.
No damaged input was made for them.
