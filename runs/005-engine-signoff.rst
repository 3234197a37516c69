Engine sign-off and flat timing
===============================

The engine was built to GDS with the signed-off slice inside (run R1) and its
whole sign-off started with ``signoff run signoff/rse_engine.toml -j 4``
(run S2). The run was stopped after 40 minutes, before drc, routing, mutants
and levels had ended. The lines it printed are in ``signoff_rse_engine.txt``.

.. image:: rse_engine_route.png
   :width: 480

What failed
-----------

``structure`` and ``crossings`` failed on missing configuration. The 32
``perm_data`` bits that carry the upper four bits of each 16-bit index are
tied low, and 16 APB input bits are read by no register. Both lists now stand
under ``[[allow]]`` with their reasons, and every pclk-clk crossing under
``[[crossing]]`` with its scheme. A run with ``--only structure,crossings``
then passed.

``electrical`` fails on 46 pins over the 0.32 ns slew limit at SS::

    fail slew/func/SS: 46 pins over; worst u_hub.g_steer[2].u_steer/rebuffer6479/A 0.4234 ns (at most 0.32)

These are in the return steering beside ``u_slice2``. The engine's
global-route stage repairs timing only, and a slew repair there must leave the
nets over the slices alone.

``ir`` fails on both rails::

    fail drop/VDD: 2.4887 % (at most 1.5), 17.4 mV at u_slice0 (96.66, 145.866)
    fail drop/VSS: 1.9764 % (at most 1.5), 13.8 mV at u_slice0 (96.66, 145.45)

Each slice draws the 79.4 mW of its own sign-off run, as the specification
asks, and the worst point lies over ``u_slice0``. The M7 straps over the
slices must be widened or set closer.

Slack, hold, clocks, sdc, constrained, exceptions, gatesim, power, grid,
macros, lvs and the bench all passed.

Flat timing
-----------

``make flat_timing`` reads both levels' final netlists and each slice copy's
parasitics and times the whole engine, one corner a session (run FT1).

====== ====== ============== =============
Mode   Corner Setup WNS (ps) Hold WNS (ps)
====== ====== ============== =============
func   SS     +14.8          +23.3
func   FF     +265.3         +12.8
shift  SS     +709.6         +23.3
shift  FF     +844.4         +12.8
====== ====== ============== =============

Every path meets, but 47 slice pins fall outside the slice's 600 ps port
budget at SS, the worst ``u_slice0/kb_rdata[61]`` at 726 ps out and
``u_slice3/kb_wdata[127]`` at 631 ps in. The slice's ``kb_rdata`` outputs have
only 84.5 ps of slack inside the slice, so the budgets must be set per
interface from these placements, or the top's side of these paths shortened.
The check was seen to fail on a bad input: a budget tightened to 300 ps failed
at FF, and the engine's parasitics read for a slice copy stopped the run.
