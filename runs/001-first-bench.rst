First bench runs
================

The testbench was written from the interface document while the RTL was being
written, and first ran on the whole engine at commit 4561b1e. Seven of its ten
runs passed. The workload run measured 6,422 column cycles.

Reset faults
------------

``core_reset``, ``apb_reset`` and ``short_reset`` failed. The lines were::

    BENCH FAIL 5677.5 ns (clk cycle 5678) core_reset: col_ready is high during core reset
    BENCH FAIL 2344.5 ns (clk cycle 2344) apb_reset: presetn cleared ERRORS: ERRORS 00000100, expected 00000500

Part of it was the contract, which did not say how many edges the reset
synchronizer takes or which error bit a write gets while ``READY`` is low, and
part was the RTL. The reset synchronizer had a third stage and a stretcher, so
both domains entered and left reset an edge late. The APB side kept its copy of
the core's state across a core reset, so CYCLES read 1,481 before any column
had been sorted, and registers decoded the whole of ``apb_paddr``. We wrote the
contract out (the third edge after ``rst_n`` falls, ``BLOCKED`` while ``READY``
is low, the copy cleared by a core reset), made the synchronizer two plain
flops and fixed the copy and the decode in b401007. All ten runs have passed
since.

Sorted columns
--------------

A whole-engine simulation of two identifier columns (key equal to row) in one
batch took 8,329 and 8,296 cycles, over the 7,500 target, although random
columns took about 6,400. In the second digit every lane scattered to the same
permutation macro in lockstep, so that sweep ran at one write a cycle (3,237
cycles against about 720). Hashing the macro with ``p[7:5]`` (7f04184) spread
the writes over eight macros.

==================================== ======= =======
Column                               Before  After
==================================== ======= =======
random, 32-bit (bench workload)      6,422   6,421
first identifier column               8,329   5,943
second identifier column              8,296   5,981
==================================== ======= =======

Mutants
-------

At ebc10a0 both levels met the bars. Eight mutants survived. Five of them only
add reads or enables that no output uses (the counter macro's read enable, a
key register loading when no return is valid, a permutation macro enabled
during a lane conflict), and three call for a reset at an exact moment or a
short clear phase. Runs that aim at the last three are being added.
