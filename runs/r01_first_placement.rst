r01: first placement
====================

The first run of the flow on the full RTL, through synthesis, floorplan,
power grid, scan swap, global placement, scan stitching and detailed
placement. It decided the bank count and showed that placed timing was within
the 5% that the trial netlist allowed.

Synthesis gave 84,119 cells with 18,357 registers at ``BANKS`` = 8, against
the plan's estimate of 50,000 cells and 10,000 flops. One bank alone
synthesized to about 6,400 cells, so six banks would have come to about
71,300 cells, nearer 50,000, but with 12 bank macros instead of 16. The bank
count stayed at 8 to keep the 22 macros (see the plan, Sizing). The outline
that 47% gives on these cells was 432 x 108 um.

Placed timing at the slow corner, ideal clocks, 5% OCV and 30 ps uncertainty:

.. code-block:: text

   wns max -41.1
   tns max -275.6
   cells 93033, standard cell area 14123.0 um2, SLVT 4.8% of cells

   Startpoint: u_station_ack.out_data[7]$_DFF_P_
   Endpoint: g_bank[0].u_bank.result_drop$_DFFE_PP_
     16   23.0  253.5  114.3  657.1 ^ _116223_/Y (NAND2x1_ASAP7_75t_SL)
                             -41.1   slack (VIOLATED)

The worst path is the acknowledgment bus from the mid station to bank 0 at
the far west end, followed in the same cycle by the bank's check of the slot
in its 256-bit vectors, with one NAND2 driving 16 loads at a 253 ps slew. The
next paths were the chase loop (a link SRAM's read data to the other banks'
link ports) at -8 to -14 ps and the ring's 32-bit counters, which synthesis
had built as a ripple that missed by 76 ps. WNS was within the -59 ps allowed
for the trial netlist, so no RTL change was made for timing. The counters
were given a 5% synthesis margin. Slack moved by about 40 ps between runs with
small input changes.

Not checked in this run: hold, clock tree, routing and sign-off.

.. image:: r01_place.png
   :alt: placement of r01
