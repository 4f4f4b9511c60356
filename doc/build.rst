Building and checking ZCMP
==========================

Every result of the repository is rebuilt by ``make`` from committed files
and the installed tools, into ``build/``, the only output folder. The
tools that run each step, their versions and their options are listed in
``tools/README.rst``. The sign-off command ``signoff`` judges what the flow
builds, from the configurations in ``signoff/``.

Grades
------

Every target builds the 1.0 GHz grade into ``build/``. With ``GRADE=fast``
it builds the 1.1 GHz grade into ``build/fast/`` instead (for example
``make GRADE=fast detail_place``), and with ``GRADE=zcmp32`` the 32-lane
derivative into ``build/zcmp32/``. Both 16-lane grades come from one RTL
and one set of stage scripts, and share the floorplan, outline, pins, power
grid and spare plan. The constraints take the period from the grade, and
``flow/settings.tcl`` holds the few settings that differ.

Landing test
------------

The landing test is ``bash .ci/run``. It runs the model's tests, ``signoff
run signoff/zcmp.toml --only lock,design,bench,mutants,coverage``, the flow
through detailed placement with an equivalence proof of its netlist,
``signoff run --early`` on the placed DEF, the floorplan rules check, the
four-state reset check, the rate testbench at 16 lanes and its plane-leaf
run at 8 lanes, the gate-activity
check with its two mutants, the register gate check on the RTL and on the
enable of release 1.0, the counter-clear proofs, the range-check proofs, the
packer gate check with its mutants at 16 and 32 lanes, the issue gate proof
and the output gate proof (without its cover and bad copy, which take 13
and 22 minutes). For the 1.1 GHz grade it runs the flow through detailed
placement with its equivalence proof, ``signoff run
signoff/zcmp_fast.toml --early`` and the floorplan rules check. For zcmp32
it runs ``signoff run signoff/zcmp32.toml --only
lock,design,bench,mutants,coverage``, the flow through detailed placement
with its equivalence proof, ``signoff run signoff/zcmp32.toml --early`` on
the placed DEF and the floorplan rules check. It prints ``N passed, N
failed``.

The four zcmp32 steps run in the background beside the others, on 4 of the
machine's 15 cores (``ZCMP_THREADS=4`` and ``signoff run -j 4``), and the
other sign-off runs take the remaining 11. Synthesis and the equivalence
proofs keep their fixed 8 threads, which they hold for about a minute. Each
background step writes its log and result to ``build/ci/``, and the results
are counted after the other steps, where a step that failed or left no
result counts as failed.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Command
     - What it does
   * - ``make synth``
     - synthesis into ``build/synth/``
   * - ``make detail_place``
     - floorplan, power grid, scan swap, global placement, chain stitching and detailed placement, one saved database a stage in ``build/pnr/``
   * - ``make eco``
     - clock tree, global and detailed routing, fill and both timing ECO stages, ending at the base ``build/pnr/12_eco.odb``
   * - ``make gds views``
     - the base's GDS and hand-off views in ``build/views/``
   * - ``make metal-eco``
     - for a patch in ``eco/``: the patched RTL copy, its synthesis, the patch on spare gates and the metal ECO stage, ending at ``build/eco/pnr/13_metal_eco.odb`` (release 1.2 has no patch)
   * - ``make eco-views``, ``make signoff-eco``
     - the hand-off views and the sign-off of such a metal ECO
   * - ``make read-views``
     - the small parent netlist linked with the abstract and the Liberty of each mode at SS, TT and FF, for both grades, with every delay arc falling from SS to TT to FF
   * - ``make diagnosis``, ``make clock-power``
     - hold cells by class, setup paths, cells by Vt and origin, the clock trees, and the clock network's power by part
   * - ``make pin-plan``
     - writes ``flow/pin_plan.txt`` from a placed layout's pins (run once, for 1.2 from the floorplan of release 1.1); with ``GRADE=zcmp32`` it writes ``flow/pin_plan_zcmp32.txt``, which the derivative's floorplan checks its pins against
   * - ``make check-handoff-sdc``
     - times the routed block with the hand-off SDC and with the block's own constraints, which must agree
   * - ``make signoff``
     - a clean rebuild to GDS and the hand-off views, the whole sign-off, the own checks, the parent's reading of the views and the register gate checks (``make signoff-base``)
   * - ``make signoff-fast``, ``make views-fast``
     - the same for the 1.1 GHz grade, whose sign-off holds its pins and outline to the 1.0 GHz grade's routed layout (built first when missing), and its hand-off views
   * - ``make grade-diagnosis GRADE=fast``, ``make clock-census``
     - a routed layout timed at the grade's period with its failing ends by class, and a census of both clock trees
   * - ``make own-checks``
     - Vt share, gated flops, scan shift through every chain, the idle and quarter-load power ratios, and the gate-activity and packer gate checks on both netlists
   * - ``make gate-check``, ``make gate-check-mutants``
     - the gate-activity check on the RTL, and on the two gate-enable mutants, where it must fail
   * - ``make register-gate-check``, ``make register-gate-check-base``, ``make register-gate-check-netlists``
     - the register gate check on the RTL, on a copy with the enable of release 1.0 put back, where it must fail, and on the synthesized and routed netlists
   * - ``make proof-clear-pending``, ``make proof-clear-pending-bad``
     - the counter-clear proofs, and the same proofs without their assumptions, which must fail
   * - ``make proof-range-mutants``, ``make proof-range-mutants-bad``
     - the proofs on the coefficient unit and lanes that an unavailable quadrant or 2x2 node fails the plane check (the arithmetic behind survivors 29 and 30), and the same claims with a wider plane tolerance, which must fail
   * - ``make GRADE=zcmp32 -j4 proof-issue-gate``, ``proof-issue-gate-bad``
     - the proof that the issue gate survivor 23 keeps the issue stage's control outputs, and its operands wherever they are valid, equal to the RTL's, and a copy that keeps ``operand_valid`` through a reset, which must fail it
   * - ``make GRADE=zcmp32 -j3 proof-back-gates``, ``proof-back-gates-bad``, ``proof-back-step``
     - the proof that the output gate survivor 97 keeps every output of the back end equal to the RTL's, with its cover, a copy whose gate ignores the metadata FIFO, which must fail it, and the unfinished miter of the step gate survivor 109 (a listed miss, outside CI)
   * - ``make loop-report``
     - the two halves of the evaluator's decision loop at SS
   * - ``make ci-flow``
     - the flow through stitching, then equivalence of its netlist with the RTL
   * - ``make check-floorplan``
     - the floorplan and scan rules on the placed design
   * - ``make reset-check``
     - the four-state reset check
   * - ``make bench-sim``
     - every testbench run in the simulator
   * - ``make picture``, ``make readme-picture``
     - the layout pictures
   * - ``make bump-sources``
     - the sign-off's drop feed points from the routed grid, at each rail's worst bump position
   * - ``make ir-positions``
     - the drop at 16 positions of the parent's bump arrays, with the grade's sign-off configuration
   * - ``make rate-bench``
     - the nine runs of the rate testbench at the build's lane count
   * - ``make rate-bench-lanes8``
     - the rate testbench's plane-leaf run under a slow data output at 8 lanes, without synthesis
   * - ``make lanes8-check``
     - synthesis at 8 lanes and short runs of both benches there
   * - ``make signoff-zcmp32``, ``make views-zcmp32``
     - the sign-off, own checks and hand-off views of the 32-lane derivative in ``build/zcmp32/``
   * - ``make path-classes``
     - the worst setup path of each path class at SS, placed and routed
   * - ``make drop-check``
     - the own static drop at the 16 bump positions from the own power runs, a second reading beside the sign-off's drop
   * - ``make GRADE=zcmp32 mutant-lockstep``
     - the six surviving mutants of the 32-lane draw in lockstep with the RTL under every testbench run, where no output may differ, and a control mutant, where some must
   * - ``make GRADE=zcmp32 mutant-probes``, ``mutant-probes-bad``
     - counts under every testbench run that each 32-lane survivor acts and that nothing carries it to an output, and edits and damaged logs where the counts must fail
   * - ``make packer-gate-check``, ``packer-gate-check-mutants``, ``packer-gate-check-netlists``
     - the packer's clock gates held to edge counts taken from the tiles at the ports, at full rate and under backpressure, on the RTL, on mutant 109 and three widened enables, where it must fail, and on both netlists
   * - ``make view-corners-bad``
     - a view set whose FF Liberty is the SS one, which the corner order that ``read-views`` holds must fail
   * - ``make lanes16-equiv``, ``make lanes16-equiv-mutants``
     - the proof that the 16-lane RTL equals release 1.5's, and three altered copies that must fail it

Folders
-------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Folder
     - Contents
   * - ``rtl/``
     - SystemVerilog RTL, one module a file; ``rtl/models/`` holds the SRAM macros' behavioural models
   * - ``eco/``
     - a functional change after the base layers, as a patch to ``rtl/``; none in release 1.2
   * - ``model/``
     - Python reference model and the vector generator
   * - ``tests/cases/``
     - vectors generated by ``model/gen_vectors.py``, the small parent netlist that reads the views, and the patch that puts back the register gate enable of release 1.0
   * - ``tb/``
     - the self-checking testbench, the rate testbench, the four-state reset check, the scan shift check, the activity dump of the power runs, the gate-activity check, the register gate check, the packer gate check, and the lockstep and probe benches of the 32-lane survivors
   * - ``formal/``
     - the counter-clear proofs, the range-check proofs and the issue and output gate proofs
   * - ``constraints/``
     - SDC for the ``func`` and ``shift`` modes, with the period from the grade
   * - ``flow/``
     - the layout flow, one Tcl script a stage, its settings and the pin plan
   * - ``scripts/``
     - the project's own checks and the layout diagnosis
   * - ``signoff/``
     - sign-off configurations of both grades and the ECO with their shared part and each grade's modes, locked limits, and generated feed points of the drop analysis (a pending list is kept there while anything is open)
   * - ``doc/``
     - specification, interface, integration notes and the design review
   * - ``runs/``
     - run table and run records
   * - ``tools/``
     - everything that names a particular tool
