Flow commands
=============

Every command runs from the repository's root. Results go to build/, which can be a link to a cache folder;
stages are redone when the content of their inputs changes. Each level runs at a pinned thread count (8, and
10 for the top's detailed routes), which is part of every stage's stamp, so that a rebuild repeats the routed
results.

``make ci``
   The test command: model self-test, case check, bench with coverage and mutants on the RTL and on the late change's patched copy, lane flow through placement, early sign-off at both levels, floorplan checks

``make place LEVEL=trig_lane``
   Runs the lane through synthesis, floorplan, power grid and placement; stages are ``synth floorplan pdn place cts grt route finish``

``make views LEVEL=trig_lane``
   Writes the lane's LEF and Liberty views for the top, one corner a session; each Liberty view takes its hold arcs at a sharp edge and its setup arcs at the inputs' 80 ps slew limit

``make eco LEVEL=trig_lane``
   Runs the lane on to its clock ECO database and GDS

``make gds LEVEL=trig_top``
   Runs the top to its routed database and GDS on the lane's views

``make eco LEVEL=trig_top``
   Repairs the routed top on its extracted wires in two rounds, each a stage of its own (eco1 writes 9_eco1; the eco stage repairs 9_eco1 on its own extracted wires where it leaves setup at SS or hold at FF below zero, a slew, capacitance or fanout violation or a register clock pin over 72 ps at SS, and otherwise takes it as it is, and writes 9_eco): moves each register clock pin over the clock slew limit onto the nearest leaf of its own clock gate whose registers arrive within 8 ps of it, repairs by sizing and Vt swaps before buffers, puts a buffer beside each net's loads that are still over their slew limit, moves hold buffers that stand across a lane from their drivers beside them, routes every net again in detail on a new global route for at most 20 passes, as the route stage does (then, twice at most in a fresh session, the nets of any violations left, with their hold buffers beside their drivers); the second round, which routes again only if it changed something, ends with Vt swaps, each corner timed alone as sign-off times it: the driver of each load over its slew limit at SS for its SLVT twin, then buffers on paths that miss hold at FF for their RVT twins, and fails where a load stays over its slew limit, before or after the hold swaps; the stage writes 9_eco and its GDS, which sign-off reads

``make eco-hold-swap LEVEL=trig_top``
   The ECO stage's last steps alone, for a database that eco-resume finished: mends loads over their slew limit at SS and hold misses at FF, each corner timed alone as sign-off times it, by Vt swaps of the same footprint, checks setup and slew at SS alone, and streams the GDS again

``make eco-resume LEVEL=trig_top``
   Continues the ECO's second round where its detailed route stopped on violations, from 9_eco_failed.odb: moves the hold buffers of the report's nets beside their drivers, routes those nets globally and in detail again, keeping every other wire

``make eco LEVEL=trig_lane_eco``
   Applies the late change to the closed lane: synthesizes the patched RTL, copies the changed cones in, places, repairs and routes them

``make eco-views LEVEL=trig_lane_eco``
   Writes the ECO lane's LEF and Liberty views for the top ECO level

``make eco LEVEL=trig_top_eco``
   Takes the closed top unchanged with the ECO lane's views and layout

``signoff run signoff/trig_lane_eco.toml`` (or ``trig_top_eco``)
   The sign-off command at an ECO level, with its [frozen] table on the closed database

``make handoff LEVEL=trig_lane`` (or ``trig_top``, ``trig_lane_eco``, ``trig_top_eco``)
   Writes GDS, LEF, Liberty per corner, netlists, SPEF, a plain SDC per mode and corner (read with that corner alone, as sign-off reads it) and, for the lane, its budgets, into the level's handoff folder; the top's also holds the flat timing reports

``make check-handoff LEVEL=...``
   Checks that every hand-off view is there and that each SDC reads alone in a fresh sta session

``make eco-source``
   Copies the sources to build/eco_source and applies the late change's patches in eco/

``make check-mutants``
   Proves the lane's two surviving mutants equal to the design at every port while rdo_valid is high

``make signoff``
   Rebuilds every level from a clean checkout and runs the sign-off command and the project's checks (hours, outside CI); with ``SIGNOFF_RECORD=1`` the command's runs write their figures to runs/signoff.csv

``make check-scan check-xprop check-slvt check-flat check-nco``
   The project's own checks (scan shift, four-state reset, SLVT share, flat timing, NCO registers)

``make check-top-clock LEVEL=trig_top``
   Clock means and spread of the top and its lanes

``make check-lane-edges LEVEL=trig_top``
   Layer changes of the top's global route in the routing cells at the lanes' edges (``check-lane-edges-selftest`` routes without the lane edge bands and sees it fail)

``make check-lane-pin-slew LEVEL=trig_top`` (or ``trig_top_eco``)
   Slew at every data input pin of the eight lanes at SS, on 9_eco with its SPEF, against each pin's max_transition in the lane's SS view; it fails on any pin over, and when it does not find 8 times the abstract's data inputs. ``STAGE=4_place`` (or another database) takes that stage's estimated wires before 8_final. The report is reports/lane_pin_slew_STAGE.rpt (``check-lane-pin-slew-selftest`` checks the placed top against a view with the limit cut to 1 ps and sees it fail)

``make top-layer-rc LEVEL=trig_top LAYER_RC_RUN=NAME``
   Fits the global route's layer RC to the routed top's extraction and writes flow/trig_top/layer_rc.tcl, printing the clock nets' own ratios (the stage estimates the clock nets at the kit's RC) (``check-layer-rc-selftest`` sees the fit fail on an estimate read as the extraction)

``openroad -python scripts/route_demand.py --odb DB``
   The global route's use of the tracks in the top's spine, channels and pin strips, from its guides

``openroad -python scripts/hold_classes.py DB``
   Counts a top database's hold buffers by path class

``make check-top-floorplan LEVEL=trig_top``
   Lane rows and orientations, plain channels at most 12 um, aspect about 3.5:1

``signoff run signoff/trig_lane.toml``
   The sign-off command at one level

``make check-budgets LEVEL=trig_top``
   The lane budget split against what the lane's ports and the top's lane pins take at SS, on the databases in
   build/ (``BUDGET_LANE`` and ``BUDGET_TOP`` name the levels); ``check-budgets-cases`` reads the released
   tables in tests/cases, and ``check-budgets-selftest`` sees the first plan's even split fail

``make picture-of LEVEL=... PICTURE_GDS=FILE PICTURE=FILE``
   The layout picture of a given GDS, read as a plain file so that no flow stage runs

``python3 scripts/stamp_commits.py build/LEVEL/STAGE.inputs``
   The commits whose files a stage's stamp records
``openroad -python -exit scripts/route_violations.py --odb DB --drc REPORT...``
   The detailed router's violations by region of the top (lane edges, over the lanes, spine, channels, pin strips),
   type and layer

