Fence change of release 1.3
===========================

These files made and signed off the layout of release 1.3: the fence packet added to the release
1.2 layout in metal alone, with 39 of its spare gates and wires on M2 to M4.

- ``fence_patch.tcl`` plans the drain term from spare gates, ``fence_eco.tcl`` adds it and routes
  the touched nets with every other wire held, ``fence_finish.tcl`` splices them into the 1.2 DEF,
  and ``fence_picture.tcl`` draws the change's wires (``runs/fence.png``).
- ``tile_router_fence.toml`` signed the result off against the patched RTL, with a frozen table that
  keeps the base layers, pins, pin order, outline and clock tree of the 1.2 layout.

They run at commit 7d32ed9, from ``flow/`` and ``signoff/`` there, with ``make signoff-fence`` and
``make handoff-fence``. Release 1.6 lays the function out anew with the reset mend of
``setup_ready`` (``doc/plan.rst``, Release 1.6), so nothing at later commits builds or calls them.
