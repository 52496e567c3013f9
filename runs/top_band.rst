Top band height and return logic placement
==========================================

These trials decided the top's floorplan and placement plan after the first global
route (:doc:`top_cts_grt_trial`) overflowed by 17,197 over the central banks. Each
was judged at global routing on the legal placement, before the clock trees, with
``global_route -allow_congestion`` and the number of congestion iterations given.
They ran on the top's synthesis of the previous session and the interim lane views,
in scratch folders, so they are not in the build and are not rebuilt by the flow.
The flow's stages now carry the settings that they chose.

Placement plan
--------------

Timing-driven placement puts each port's return mux, which reads all 512 bank output
bits, where the bank buses meet: the middle of the band. The flow now moves each
lane's return logic (its two ports' read and return registers and the gates of their
return muxes, 859 to 994 cells) after global placement into a box over the lane's
return pins, keeping the arrangement that placement gave it
(``flow/kenitra_nse/placement_plan.tcl``). The placer's own regions were tried
first: it counted 2,175 um2 of fixed cells into each 377 um2 region and stopped with
``GPL-0305`` (diverged). The clock muxes of each lane are fixed beside the lane's
``clk`` and ``ring_clk`` pins before placement.

Trials
------

=====  ========  ==============  ===============================  ==========  ==========  ============
Trial  Band      Return boxes    Layer adjustments                Iterations  Overflow    Wire length
=====  ========  ==============  ===============================  ==========  ==========  ============
1      16.0 um   14 um, 40%      0.25 on M2 to M7                 5           49,944      674,353 um
2      24.96 um  22 um, 25%      0.25 on M2 to M7                 5           7,202       628,103 um
2a     24.96 um  22 um, 25%      0.25 M2, M3; 0.15 M4; 0.10 M5    10          347         618,978 um
                                 to M7
3      24.96 um  11 um, 51%      as 2a                            10          1,555       673,018 um
=====  ========  ==============  ===============================  ==========  ==========  ============

The box height is the part of the band over the lanes that the box takes, and the
percentage is the share of the box that its cells fill. Trial 3 reused trial 2's
global placement with the boxes squeezed to 11 um.

Nets across vertical cuts
-------------------------

A net crosses a vertical cut of the top when its pins lie on both sides. The lanes
block M2 to M6 and the banks M1 to M4, so every such net needs a horizontal track in
the band, or on M6 over the bank row. On trial 1's placement, cuts every 10 um from
x = 20 to 230 um were crossed by 1,101 to 1,655 nets, against about 1,130 horizontal
tracks at that band height (23 a 0.57 um routing cell in the band, 6 over the banks,
after the quarter kept for pin access). At x = 160 um the crossing nets were::

    512 macro:fakeram_256x64      (bank output bits)
    296 repair:BUFx2_ASAP7_75t_L  (repeaters, most of them on bank outputs)
     81 repair:BUFx5_ASAP7_75t_L
     74 repair:BUFx3_ASAP7_75t_L
     55 u_xbar.g_return[*]
     37 u_xbar.g_window[*]
     21 u_xbar.stage_word[*]

A cut between two lanes must carry all 512 bank bits whatever the placement, since a
lane's ports read every bank. More horizontal tracks are the remedy, so the band grew
from 16 um to at least 24 um (the first height that puts the bank pins on the M4
grid is 24.96 um). The die grows from 292.03 x 180.36 um (1.62:1) to 292.03 x 189.0
um (1.55:1), 4.8% more area.

In trial 2 most of the remaining overflow lay on M6 over the bank row and in the band
under bank 4, where M6 is the only horizontal layer. The top's cells have no pins on
M5 to M7, so those layers now keep a tenth of their tracks rather than a quarter
(trial 2a). A 22 um box at a quarter of its area routed better than an 11 um box at a
half (trial 3), so the boxes take the whole band.

Decision
--------

``BAND_MINIMUM=24``, return boxes over the lanes' return pins 3 um wider on each side
and as tall as the band, and ``GRT_ADJUSTMENTS=M2:0.25,M3:0.25,M4:0.15,M5:0.10,M6:0.10,M7:0.10``
in the top's global route. The full flow with these settings follows in the next
record.
