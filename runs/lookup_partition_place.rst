lookup_partition placement
==========================

The partition was taken from synthesis through detailed placement four times
while its RTL and synthesis settings settled. Timing was read at SS with ideal
clocks, scan flops in place, 5% derate and 30 ps setup uncertainty.

The first RTL missed by 273 ps. The worst paths ran from the table-write
block's hold signals through the age matrix of the picker into the bank
address mux, all inside the P stage. The RTL was changed so that the table
holds apply after the age compare, each class candidate's fields are muxed
before the pick settles, the ready and prime-waiting flags are registered,
and one-hot selects are written as wide gates. That gave +17 ps with the
modules kept in synthesis. Flat synthesis then gave +87 ps with 40,703 cells
against 44,791, so the partition is synthesised flat.

At 16 contexts per lane the partition mapped to 40,703 cells, far above the
plan's 22,000. Twelve contexts per lane, the bottom of the accepted range, is
the setting nearest 22,000, and the cycle model gives the same 1.686 bytes per
cycle at 12 as at 16 because about 4.6 contexts a lane are active
(runs/cycle_model.rst). CONTEXTS_PER_LANE is therefore 12.

.. list-table::
   :header-rows: 1

   * - contexts per lane
     - synthesised cells
     - flops
     - scan chains (ceil(flops / 1,200))
   * - 12
     - 33,674
     - 5,402
     - 5
   * - 16
     - 40,703
     - 6,427
     - 6

The run at 12 contexts, with the RTL of commit a96ecc2, reached placement with
a worst slack of +165.8 ps and no failing endpoint. Every one of the 20 worst
paths is in the P stage: a lane-1 context's bank bit, through the picker's
class-ready and oldest-in-class logic, to a bank's address pin, in 14 to 17
cells. The bank-bit flop drives 15 loads at 176 ps of slew. The worst slack at
each macro's address pins lies between 166 and 194 ps (design review R10).

::

   Startpoint: g_lane[1].u_contexts.g_context[5].bank_q$_DFFE_PP_
   Endpoint: g_way[1].g_bank[1].u_bank.u_macro
       15   13.88  176.13  131.70  131.70 ^ ...bank_q$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
                   55.61   18.22  865.22 v g_way[1].g_bank[1].u_bank.u_macro/addr_in[6] (fakeram_256x128)
                         -50.00 1031.00   library setup time
                                 165.78   slack (MET)

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - core
     - 99.36 x 224.91 um
   * - utilisation (cells, taps and macros over core)
     - 51.86%
   * - standard-cell area after placement
     - 11,588 um2
   * - Vt mix
     - 65% RVT, 25% LVT, 10.1% SLVT
   * - scan chains
     - 5, of 1,080 or 1,081 flops
   * - signal pins
     - 356 on M5 along the south edge

The layout picture is runs/lookup_partition_placed.png. It is drawn by
KLayout from a DEF of the placed database, since OpenROAD's image export
fails on this machine (GUI-0078).

Not checked at this stage: hold, the clock tree, the shift mode's timing and
routing. The upper part of the logic column, between way 1's read-data pins,
holds only taps, so way 1's compare logic sits lower than the plan places it.
