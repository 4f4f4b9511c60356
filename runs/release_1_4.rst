ZCMP release 1.4
================

Release 1.4 is ``zcmp32``, the block with ``LANES`` = 32, for a parent whose
render back end must never wait for it: every tile, a fully split one
included, is to be taken in the 8 cycles of ingest. It keeps the ports,
clocks, modes, port budgets, resets, layers and targets of the block, in an
outline of its own (ZCMP specification, The 32-lane derivative). The two
16-lane grades of release 1.3 stay as they are.

This record covers the derivative's first steps. The derivative is not yet
laid out or signed off, and the sections below say what was run and what
was not.

One RTL for every lane count
----------------------------

The top takes ``LANES`` from the define ``ZCMP_LANES``, which only
``design_zcmp32.json`` sets. Every unit sizes itself from ``LANES``: at 32
lanes the loader rotates four pixel banks and gives out 3-bit tags, the
coefficient unit writes 16-record regions, and the front brings the node
stack's write port out for the issue stage's record capture. Logic that only
one lane count uses sits in generate branches, so nothing of it is
elaborated at 16 lanes.

``GRADE=zcmp32`` builds the derivative into ``build/zcmp32`` with its own
design description and sign-off configuration (``make signoff-zcmp32``,
``make views-zcmp32``). ``make lanes8-check`` synthesizes 8 lanes and runs
short runs of both benches there. The testbench's workload run is left out
at 8 lanes, because it holds one-leaf tiles to 8 cycles at every lane count
and a one-leaf tile's decision comes in cycle 11 at 8 lanes.

The 16 lanes of release 1.3
---------------------------

Run lanes16-identity-1 rebuilt both 16-lane grades through ``12_eco`` from
the content of commit 9d102dc (front sized by lane count, the new build
level and settings tables) in a folder of its own with an empty build.

==========================  ============  ============
Item                        Release 1.3   9d102dc
==========================  ============  ============
Synthesized netlist md5     4d04bb65      4d04bb65
1.0 GHz grade DEF md5       702eacc6      702eacc6
1.1 GHz grade DEF md5       30e99746      30e99746
==========================  ============  ============

The netlist being the same file, the equivalence of the 16-lane RTL with
release 1.3's follows from it and was not run separately. Sign-off of both
grades was not repeated, since neither layout changed.

The rate testbench
------------------

``tb/zcmp_rate_tb.sv`` is a second bench of the top, written from the
specification and the model. Its five runs hold every tile to
max(8, 192/``LANES``) cycles and check every word and metadata beat against
the model's vectors (``tests/cases/rate_*``, from ``model/gen_vectors.py``).
``make rate-bench`` runs them at the build's lane count, and CI runs them at
16 lanes. Run rate-16-1 at commit c7f9c2f:

==============================  ==================  ==================
Run                             Case                Cycles a tile (16)
==============================  ==================  ==================
``+test=split_533``             D1, 533-bit tile    12.00
``+test=stream_421``            D1, 421-bit tiles   12.00
``+test=worst_back_to_back``    D2, input cycles    12.00
``+test=tags_backpressure``     all tags live       pass
``+test=raw_after_stall``       raw after a stall   12.00
==============================  ==================  ==================

An unknown case makes the target fail (``make rate-bench
RATE_RUNS=+test=no_such_case``).

What is open
------------

- The issue stage, sequencer, packer and output buffer at 32 and 8 lanes.
  Until they land, the derivative does not elaborate, and neither does 8
  lanes.
- The first synthesis count against the plan's 62,000 placed cells (D3),
  the placement on the first outline with placed timing by path class, the
  outline fixed from the first routed area, the floorplan, macro plan, pin
  plan, grid, spares, scan and clock tree of the derivative, closure, the
  hand-off views and the integration notes.
- Every target of ``zcmp32`` and the review rows D1 to D4: none has a run
  at 32 lanes.
- The sign-off configuration ``signoff/zcmp32.toml`` has no feed points of
  its own grid yet.
