Metal ECO patches
=================

This folder holds a functional change that must be made in metal alone on
the routed base, as a patch to ``rtl/`` (``patch -p1`` from the repository
root). Release 1.2 holds none: the register gate change of release 1.1 is
part of ``rtl/``.

For a new change, we add the patch here, name the pins whose input cones
it rewrites in ``eco_endpoints`` (``flow/settings.tcl``, as named in the
synthesized netlist), and run ``make metal-eco``. The flow applies the
patch to a copy of the RTL in ``build/eco/rtl``, synthesizes it, maps the
changed cones onto the spare cells and reroutes their nets on M1 to M7.
``make signoff-eco`` then signs the result off against the base with
``signoff/zcmp_eco.toml``.
