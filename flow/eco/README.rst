Descending and signed ECO
=========================

The descending and signed change is made on the frozen, routed slice
instead of a new build, so the slice keeps its outline, pins, placement and
clock tree, and the engine keeps its whole layout. ``slice_eco.tcl`` reads
the frozen slice database, finds the digit registers and their load enable
by query, wires the change into each lane's spare gates and adds the four
registers that the change reads. The RTL side of the change comes as patches
in ``eco/``, which make applies to a copy of ``rtl/`` and ``tb/`` in
``build/eco/src``.

Running it
----------

``make eco_slice`` builds the patched copy, its synthesis, the ECO layout,
the GDS and the slice's abstract and timing views. ``make eco_equivalence``
proves the ECO netlist equal to the patched RTL, and ``make eco_engine_gds``
merges the engine's GDS again with the ECO'd slice inside.
``make eco_signoff_slice`` and then ``make eco_signoff_engine`` sign both
levels off with ``signoff/rse_slice_eco.toml`` and
``signoff/rse_engine_eco.toml``.

===================== =================================== ===================================
Variable              Default                             Meaning
===================== =================================== ===================================
``ECO_START``         ``build/rse_slice/final/final.odb`` frozen routed slice
``ECO_BUILD``         ``build/eco/rse_slice``             ECO slice build
``ECO_PATCHES``       ``eco/*.patch``                     RTL and bench patches of the change
``ECO_ENGINE_FROZEN`` ``build/rse_engine``                frozen engine build
``ECO_ENGINE_BUILD``  ``build/eco/rse_engine``            engine build with the ECO'd slice
===================== =================================== ===================================

The frozen builds are only read. The abstract and timing views are written
by the slice's own ``abstract.tcl`` and ``timing_view.tcl`` with
``SLICE_BUILD`` set to ``ECO_BUILD`` for those targets alone.

The change in the layout
------------------------

Each lane's digit register ``r0_digit`` loads the extracted byte through a
hold mux that synthesis merged into the byte mux. The stage puts an XOR in
front of every bit, ``D' = D ^ (flip & load)``, where ``load`` is the mux's
select, so a loaded digit is flipped and a held one keeps its value. ``flip``
is DESCENDING for bits 0 to 6, and DESCENDING XOR (SIGNED AND the digit
index equal to the digit count) for bit 7. The select is the one source that
every hold mux of ``r0_digit`` and ``r0_row`` reads, and its polarity is
proved from the mux cells' Liberty functions over all their other inputs.

Each lane uses nine XOR2, two XNOR2, four AND2 and both inverters of its
spares. The registers ``ctl_flags_q`` and ``ctl_digits_q`` are new
``DFFHQNx1`` cells with the names that synthesis of the patched RTL gives
them, each behind a port buffer, on the clock leaf of ``ctl_digit_q``. They
are placed with every other cell locked. They are outside the scan chains,
but they load their ports in every cycle, so a test sets them from the ports.

The new paths are measured on global routes and repaired before detailed
routing: a hold buffer in front of each new register where its hold slack at
FF is under 10 ps, and a buffer beside the mux where a flipped bit's setup
slack at SS is under the 50 ps kept for the digit path, because the lane 1
spares lie about 40 um from their registers. The stage fails on any router
violation or wiring fault, and on a negative slack at SS or FF after
extraction.
