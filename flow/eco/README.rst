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

``make eco_slice`` builds the patched copy, its synthesis, the ECO layout, the
scan ECO on top of it (see Scan ECO), and the GDS and the abstract and timing
views of the result, and proves the ECO'd netlist equal to the patched RTL
(``make eco_equivalence`` alone). ``make eco_engine_gds`` merges the engine's
GDS again with the ECO'd slice inside.
``make eco_signoff_slice`` and then ``make eco_signoff_engine`` sign both
levels off with ``signoff/rse_slice_eco.toml`` and
``signoff/rse_engine_eco.toml``; the engine's run waits for any other engine
sign-off in the same build to end (``build/engine_run.lock``).

===================== ======================================= ==========================================
Variable              Default                                 Meaning
===================== ======================================= ==========================================
``ECO_START``         ``build/rse_slice/final/final.odb``     frozen routed slice
``ECO_BUILD``         ``build/eco/rse_slice``                 descending and signed ECO, and synthesis
``SCAN_ECO_START``    ``build/eco/rse_slice/final/final.odb`` routed slice that the scan ECO starts from
``SCAN_ECO_BUILD``    ``build/eco/rse_slice_scan``            scan ECO build
``ECO_SLICE``         ``build/eco/rse_slice_scan``            ECO'd slice that the engine takes
``ECO_PATCHES``       ``eco/*.patch``                         RTL and bench patches of the change
``ECO_ENGINE_FROZEN`` ``build/rse_engine``                    frozen engine build
``ECO_ENGINE_BUILD``  ``build/eco/rse_engine``                engine build with the ECO'd slice
===================== ======================================= ==========================================

The frozen builds are only read. The abstract and timing views are written
by the slice's own ``abstract.tcl`` and ``timing_view.tcl`` with
``SLICE_BUILD`` set to ``ECO_SLICE`` for those targets alone. Release 1.0
took the descending and signed ECO alone (``ECO_SLICE=build/eco/rse_slice``),
and release 1.1 takes the scan ECO on top of it.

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
are placed with every other cell locked. In release 1.0 they stayed outside
the scan chains, and the scan ECO below puts them on.

The new paths are measured on global routes and repaired before detailed
routing: a hold buffer in front of each new register where its hold slack at
SS or FF is under the flow's hold margin (8 ps in the slice; 10 ps up to
release 1.1), and a buffer beside the mux where a flipped bit's setup
slack at SS is under the 50 ps kept for the digit path, because the lane 1
spares lie about 40 um from their registers. The stage fails on any router
violation or wiring fault, and on a negative slack at SS or FF after
extraction.

Scan ECO
--------

``scan_eco.tcl`` reads the first ECO's routed slice and puts every flop that
is on no chain onto one. The slice keeps no flop off scan, so the stage finds
them by query as the plain ``DFFHQN`` cells of the database. Each becomes the
kit's ``SDFH`` flop of the same drive and threshold, keeps its name, its
``CLK``, ``D`` and ``QN`` nets and its location, and takes ``SE`` from the
``scan_en`` leaf of the chain flop behind it. The chains are traced from
``scan_in`` through buffers and inverters to the ``SI`` pins. A new flop goes
in front of the chain flop where it adds the least wire (the distance to
the chain flop before it and to the one behind, less the distance between
those two). It takes over the hop into that flop, with any hold buffers on it,
and its ``QN`` drives the chain flop's ``SI``. Each new flop adds an
inversion, so a chain that changes between even and odd length swaps its
``scan_out`` driver between a buffer and an inverter of the same drive.

The scan flop is wider than the plain one. Fillers are removed and the new
flops are legalized with every other cell locked, so they move to the nearest
free sites and nothing else moves. The new hops are measured on global routes
under the functional constraints (the kit's scan flop checks SI whatever SE
holds), and a hop whose hold slack at SS or FF is under the flow's hold margin
(8 ps; 15 ps up to release 1.1) gets an ``HB2xp67`` hold buffer in front of its
``SI`` pin, in up to three rounds. The stage fails on any router violation or
wiring fault, on a negative slack after extraction in either mode, and on a
register's ``D`` pin missing setup or hold on global routes.
``final/summary.rpt`` gives the swapped, moved and added cells, the rerouted
nets, the chain lengths and the slacks of both modes.

The abstract is written again from the result and compared with the frozen
one byte for byte before the engine's GDS is merged, so the engine's layout
stays as it is. ``make eco_check_scan`` traces the chains of the result and
fails on any flop that is on no chain and not listed in
``checks/scan_kept_off.txt``.
