First placement of both levels
==============================

Run P2 (commit 9106fa4) took both levels from RTL through placement repair at
1.0 GHz, the top timed with the placed slice's SS timing view.

.. image:: rse_engine_place.png
   :width: 480

.. image:: rse_slice_place.png
   :width: 200

=============================== =================== ====================
Figure                          rse_slice           rse_engine
=============================== =================== ====================
cells at synthesis              12,658              40,200 (top)
cells placed                    14,547              55,647 (113,835 in all)
outline                         94.0 x 166.9 um     458.5 x 229.2 um
utilization                     51.7%               74.1% (band 23.9%)
setup WNS, TNS                  +134.8 ps, 0        +66.6 ps, 0
hold WNS, ideal clocks          -7.9 ps             -5.7 ps
digit path slack                +373.7 ps
SLVT share                      0%                  0%
=============================== =================== ====================

The slice's worst path runs from lane 1's scatter position register to the
``sct_pos`` port, which carries 60% of the period as its budget. The top's
worst path is the prefix sum's adder tree::

    Startpoint: u_prefix.high_scan[0][3][0]$_DFF_P_
    Endpoint: u_prefix.word_total[12]$_DFF_P_
      879.2   data arrival time
       66.6   slack (MET)

The slowest slice crossing has 129.9 ps of slack, from the prefix sum's offset
register to ``u_slice3``'s ``kb_wdata``. The hold misses are input ports
whose minimum input delay is zero, and the clock tree stage must repair them.
Routing, the clock trees and the slices' final views were not run.
