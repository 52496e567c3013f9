Top grid IR drop at the floorplan
=================================

We sized the top's M8 and M9 straps from a static IR run on the
floorplanned grid (``make top-ir``), before any cell was placed. The run
feeds each rail from the bumps of a 50 um checkerboard centred on the die,
24 bumps in 6 columns and 4 rows, 12 per rail. Each bump is its 16 um pad's
footprint on the M9 straps of its net, taken as squares of the strap width,
and the same points are written for sign-off as
``build/kenitra_nse/ir/power_sources.toml`` (``[power]`` sources).

The power is the plan's 1.8 W/mm2 over the 292.0 x 180.4 um die (94.8 mW).
Each bank takes 2.0 mW and each lane 16.75 mW (its four ROB register files at
1.5 mW and 10.75 mW of logic). The remaining 11.8 mW of top logic is spread
evenly along the top's rows, since the cells are not placed yet. The lanes
draw their current at their own M6 straps, so the figures leave out the
partition's grid, whose share of the budget is 0.4%. M8 and M9 take 0.401
ohm a square, as in sign-off, since the platform gives them none.

.. table:: Top grid, supply straps

   ======  ==========  ========  =======  ================================
   Layer   Width (um)  Pitch     Nets     Over
   ======  ==========  ========  =======  ================================
   M5      0.12        5.4       both     top rows, banks at 1.8 um pitch
   M6      0.288       5.4       both     top rows below the bank row only
   M7      0.544       10.8      both     everything, onto the lane M6 pins
   M8      2.0         5.4       both     everything
   M9      2.0         5.0       both     everything, 3 of each net a pad
   ======  ==========  ========  =======  ================================

.. table:: Static drop at the floorplan (limit 2.0% of 0.63 V, 12.6 mV)

   ==========================  ==============  ==============
   Grid                        VDD             VSS
   ==========================  ==============  ==============
   M8 1.6 at 10.8, M9 2.0 at   15.30 mV        17.66 mV
   10.0 (first sizing)         (2.43%)         (2.80%)
   M8 2.0 at 5.4, M9 2.0 at    10.24 mV        10.17 mV
   5.0 (final)                 (1.63%)         (1.61%)
   ==========================  ==============  ==============

The worst drop of both rails sits in the bank row, in the gaps west of banks
1 and 2 (35.5, 148.2 um and 71.8, 148.0 um). The bank row has no M6 or M7
power, because its M6 tracks carry the bank output buses, so its rows and
banks are fed by two-cut via stacks from their M5 straps to M8. The mean drop
is 2.4 mV on VDD and 2.5 mV on VSS. Both M8 and M9 straps are at the layers' 2.0 um
maximum width, so more metal there means a finer pitch.

The figures rest on estimated powers and an even spread of the top's cells,
not on a workload. The shift workload and sign-off's ``ir`` check on the
routed grid are still to run.

Taller band
-----------

With the crossbar band grown to 25 um (:doc:`top_band`), the die is 292.0 x 189.0 um
and the same method gives 99.3 mW (lanes 17.75 mW each, top logic 12.33 mW)::

    VDD: worst 14.28 mV (2.27% of 0.63 V) at u_test_ctrl.u_group_clk_mux0.u_mux
         (182.1420, 149.8500), mean 2.22 mV over 34411 pins
    VSS: worst 13.54 mV (2.15% of 0.63 V) at u_test_ctrl.u_group_clk_mux0.u_mux
         (182.1420, 150.1200), mean 2.20 mV over 34411 pins

The worst point is again in the bank row, now in the gap west of bank 5, and the
estimate is over the top's 2.0% share. Like the first, this run spreads the top's
cells evenly along its rows (``make top-ir`` on the grid of the new floorplan), and
the bump copy for sign-off (``signoff/power/kenitra_nse_bumps.toml``) was written
again from it. The
grid was not resized in this session. The next round adds M6 or M7 power in the
bank gaps, away from the bus tracks over the banks, and judges the top by sign-off's
``ir`` on the routed database.
