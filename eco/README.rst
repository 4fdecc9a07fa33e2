ECOs
====

The scripts and patches here belong to the releases that were made as ECOs and are not part of the build or of CI. Release 1.3 lays out both levels anew from RTL that holds the sat_count patch, so these stages run only at the commit that the section of each ECO names.

Each ECO on a released database has a folder of its own here, eco/NAME/, with the patches that make applies to a copy of the sources (rtl.patch and tests.patch, for ``patch -p1``) and the scripts that change the database. The released RTL and flow scripts are never edited for an ECO. The procedure, the targets and the sign-off configuration are given in the integration notes (*Integration notes*, section ECOs on the released database).

eco/source.py makes the patched copy of rtl/, tb/, model/, tests/ and designs/ in build/eco/NAME/source/ (``make eco-source``), and eco/eco.mk holds the make rules of every stage.

sat_count
---------

Release 1.2: three read-only output-saturation counts (E1_SAT_COUNT to E6_SAT_COUNT at 0x18 to 0x1A) and ID revision 0x02, made on the release 1.1 databases of both kits. The stages run at commit b426376 (release 1.2), where eco/eco.mk is part of the Makefile. Stages, each written to build/eco/sat_count/KIT/:

==========================  =====================  ==========================================================================
stage                       script                 action
==========================  =====================  ==========================================================================
1_synth                     flow/synth.tcl         the patched copy through the release's synthesis script
5_1_eco_netlist             changed.py, reuse.py,  registers whose next state changed (cone comparison, random simulation and
                            edit.py, check.py,     ABC cec), their fan-in cones copied into the released database, dead gates
                            place.tcl (IHP)        removed, new scan flops placed beside the register block, stitched where
                                                   each chain passes nearest with lengths kept within one, clocked on ungated
                                                   leaves; wires of changed nets destroyed. reuse.py lists the nets of the
                                                   patched cones that cec proves equal to released nets (cut points); the
                                                   switch ECO_REUSE_KIT in eco/eco.mk is off on both kits, since the new
                                                   loads on the released write decode cost setup. On IHP, place.tcl
                                                   then places the ECO's cells again by global placement among the
                                                   locked released cells, legalization and improve_placement
5_2_eco_repair              repair.tcl             setup on placement estimates, new cells and changed nets only (IHP:
                                                   to a 0.4 ns margin, repeated while it gains)
5_3_eco_route               route.py,              the changed nets routed in a scratch session from the DEF with every other
                            route_splice.py        net held as special wiring, and their wires spliced into the database
5_4_eco_repair              repair.tcl             setup and hold on extracted parasitics, new cells and changed nets only
5_5_eco_route               route.py,              the nets that the second repair changed, as in 5_3
                            route_splice.py
5_6_eco_fill                fill.tcl               fill into the gaps around the new cells
6_final, views              flow/final.tcl,        database, DEF, GDS, SPEF and interface views as for the release
                            flow/views.tcl
==========================  =====================  ==========================================================================

``make KIT=asap7 ECO_NAME=sat_count eco`` runs them all after the released stages (``make signoff`` runs the ECO stages with eight threads on ASAP7 and seven on IHP, and their routes depend on that count); ``eco-signoff``, ``eco-own-checks``, ``eco-scan-flush``, ``eco-views-check`` and ``eco-handoff`` follow, and ``make signoff`` runs the whole chain for both kits.
