==================================
Foraker-FEC Integration Datasheet
==================================

``foraker_fec`` is the downstream LDPC encoder and codeword interleaver of one
50G-PON OLT port, hardened in ASAP7 as one flat block. A line-card chip places
one copy per OLT port, eight in all. Each copy takes the framer's 64-bit stream
on core_clk at its west edge and sends codewords to the PMA as 64-bit words on
pma_clk at its east edge. Clocks, resets and scan enter at the south edge, and
the supplies are fed through the block's M9 straps. The function and the
packet formats are given in the Foraker-FEC Specification and the Foraker-FEC
Interface Specification.


1. Block
========

1.1 Outline
-----------

The origin of the block is the lower-left corner of its die. The outline and the
contents are given below.

==============================  ==============================================
Item                            Value
==============================  ==============================================
Die (LEF size)                  213.84 x 142.56 um (30,485 um2)
Core                            205.20 x 133.92 um, inset 4.32 um on each side
LEF class and symmetry          BLOCK, X Y
Signal layers                   M1 to M7, less the reserved M7 tracks
Supply layers                   M1 and M2 followpin rails, M9 straps (no M8)
Nominal supply                  0.7 V
SRAM macros                     4 fakeram_256x128 and 8 fakeregfile_64x64
Parameter                       ``LANES`` = 2
==============================  ==============================================

The timing views are given at the three standard-cell corners of the kit,
listed below with the tag that their file names carry.

======  ========  =========  ===========
Corner  File tag  Voltage    Temperature
======  ========  =========  ===========
SS      slow      0.63 V     100 C
TT      typical   0.70 V     25 C
FF      fast      0.77 V     0 C
======  ========  =========  ===========

1.2 Views
---------

``make views`` writes the views below into ``build/views/`` from the final
routed database. It then reads the LEF and each timing model back against the
ports of the netlist and fails on any pin, direction or timing arc that does
not match.

===================  =================================  ======================================
View                 Files                              Notes
===================  =================================  ======================================
Layout               foraker_fec.gds                    SRAM macros are empty cells
Abstract             foraker_fec.lef                    sections 2, 3, 4 and 9
Netlist              foraker_fec.v                      without fill, tap and decap cells
Physical netlist     foraker_fec_physical.v             all cells and their supply
                                                        connections, for LVS at the top
Parasitics           foraker_fec_slow.spef,             one set of RC rules, so the three
                     foraker_fec_typical.spef,          extractions are the same
                     foraker_fec_fast.spef
Constraints          foraker_fec_func.sdc,              written flat from the constraints
                     foraker_fec_shift.sdc              of modes func and shift
Timing models        foraker_fec_func_slow.lib,         mode func, no derate, typical SRAM
                     foraker_fec_func_typical.lib,      timing at all corners
                     foraker_fec_func_fast.lib
===================  =================================  ======================================

The kit has only a typical Liberty view of each SRAM macro, and it serves all
three corners. The three timing models therefore rest on typical macro timing
at SS and FF as well, and any figure on a path through a macro is an
estimate. The models, the SDC files and both netlists say so in a header line.
The kit ships no layout for the macros either, so they are empty cells in the
GDS and were taken as black boxes with their LEF pins in the block's DRC and
LVS.

The timing models hold no derate, because the model writer sets derates aside
while it measures, so the chip must derate each instance of the block. The
block is signed off with 5% on cells and nets and 10% on the macros. Only mode
func has timing models. Mode shift is covered by its SDC file. Inside the
block, hold keeps at least 6 ps beyond the 8 ps uncertainty at every corner
(+10.1 ps at FF in run R29, the database handed over), the most by which a
flat top-level timing run has been seen to read a block's internal hold
worse than the block alone.

In the SDC files each port delay counts from the clock pin of one register
(``-reference_pin``), picked at the mean clock arrival of the slow corner.


2. Pins
=======

2.1 Pin map
-----------

The 162 signal pins are placed on three edges as listed below. The north edge
has no pins.

======  =====  =========================================================  =====
Edge    Layer  Ports                                                      Count
======  =====  =========================================================  =====
West    M4     ingress_valid, ingress_ready, ingress_data[63:0],          73
               ingress_start, ingress_profile[3:0], ingress_type[1:0]
East    M4     egress_valid, egress_data[63:0], egress_start,             67
               egress_reply
South   M5     core_clk, pma_clk, core_rst_n, pma_rst_n, test_mode,       22
               scan_en, scan_in[7:0], scan_out[7:0]
======  =====  =========================================================  =====

Pins on M4 are 0.024 um wide and reach 0.084 um in from the die edge. Pins on
M5 are 0.024 um wide and reach 0.084 um in, except core_clk, pma_clk, scan_en
and test_mode, which reach 0.5 um. VDD and VSS are the M9 straps of section 4.

2.2 Pin positions
-----------------

The pin centres in R0 are summarised below from the placed database. Adjacent
pins of a group are 0.528 um apart, and the LEF gives the shape of each pin.

=====  ==========================================  ===========================================
Edge   Pins                                        Centres (um)
=====  ==========================================  ===========================================
West   ingress_data[0] to ingress_data[63]         x = 0, y = 36.204 to 69.468, bit 0 at the
                                                   south end
West   ingress_valid, ingress_ready,               x = 0, y = 69.996 to 74.220
       ingress_start, ingress_profile[3:0],
       ingress_type[1:0]
East   egress_data[0] to egress_data[63]           x = 213.84, y = 5.052 to 38.316, bit 0 at
                                                   the south end
East   egress_reply, egress_start, egress_valid    x = 213.84, y = 48.876, 49.404 and 49.932
                                                   in that order
South  scan_in[0] to scan_in[7]                    y = 0, x = 5.052 to 8.748 in bit order
South  scan_en, core_clk, test_mode                y = 0, x = 88.140, 90.108 and 92.124 in
                                                   that order
South  scan_out[7:0], pma_rst_n, core_rst_n        y = 0, x = 110.652 to 115.404
South  pma_clk                                     y = 0, x = 199.500
=====  ==========================================  ===========================================

core_clk enters under the logic of the middle lane, where its registers
centre, and scan_en and test_mode are placed beside it because their loads
centre there too. pma_clk enters under the egress logic near the east end.


3. Reserved M7 tracks
=====================

One M7 track in three is reserved across the whole block for the chip's
feedthroughs. No block shape, power included, lies on a reserved track or
within its spacing, and the LEF leaves the tracks open. The tracks are defined
below in R0 from the block's origin.

==========================  =====================================================
Item                        Value
==========================  =====================================================
Layer and direction         M7, vertical
Track pitch                 0.064 um
Origin (first M7 track)     x = 0.016 um
Period                      3 tracks (0.192 um)
Phase                       0, so the first track is reserved
Reserved tracks             x = 0.016 + 0.192k um for k = 0 to 1113, the last at
                            x = 213.712 um
Count                       1,114 of the 3,341 M7 tracks
Extent                      the die height, y = 0 to 142.56 um
Opening in the LEF          0.096 um wide, centred on the track, which leaves room
                            for one wire and one spacing on each side of it
==========================  =====================================================

The block must be placed with its reserved tracks on the chip's M7 track grid.
In orientations mirrored about the Y axis (MY and R180) the reserved tracks
lie at x = 0.128 + 0.192k um from the lower-left corner of the placed block.
The floorplan stage reports each reserved track by index and x, and the rule
report checks both the routed database and the LEF against them.


4. Supply
=========

4.1 Supply pins
---------------

The supply pins are the block's M9 straps, which the LEF gives as INOUT pins
with shapes on M9 only. Their geometry is given below.

========================  ==================================  ==================================
Item                      VDD                                 VSS
========================  ==================================  ==================================
Straps                    89                                  89
Width                     0.64 um                             0.64 um
Pitch of one net          2.304 um                            2.304 um
Centres                   x = 5.872 + 2.304k um, k = 0 to 88  x = 4.720 + 2.304k um, k = 0 to 88
Extent                    y = 4.3 to 138.3 um (core height)   y = 4.3 to 138.3 um (core height)
========================  ==================================  ==================================

VDD and VSS straps alternate 1.152 um apart. Inside the block they feed the M1
and M2 followpin rails and the macros' M4 supply pins through via stacks. The
block has no M8. Each strap centre lies midway between two free M7 tracks, so
the stacks under it clear the reserved tracks. The grid is described in the
specification, section 12.

4.2 IR-drop budget
------------------

The block is signed off for static IR drop at the limits below. The drop is
computed at the power of the workload run (section 8), with each M9 strap held
at the supply along its whole length, so the chip must feed every strap.

=====  ==============================  ======================
Rail   Limit inside the block          Run R8 sign-off
=====  ==============================  ======================
VDD    2% of 0.7 V (14 mV)             7.67 mV, 1.10%
VSS    2% of 0.7 V (14 mV)             7.09 mV, 1.01%
=====  ==============================  ======================

A cell in the block sees the chip's drop at the straps plus the block's own
drop. The chip must therefore hold its drop at the straps of each rail to the
chip's budget less the block's 2%.


5. Clocks and port timing
=========================

5.1 Clocks
----------

The block has two clocks, asynchronous to each other. Their periods in the two
signed-off modes are given below.

==========  ==========================  ====================  ========
Clock       Domain                      func                  shift
==========  ==========================  ====================  ========
core_clk    ingress, lanes, solver,     1.000 ns (1.0 GHz)    10 ns
            buffer, FIFO write side
pma_clk     FIFO read side, gearbox,    1.286 ns (777.6 MHz)  10 ns
            egress outputs
==========  ==========================  ====================  ========

The two domains cross only inside the block, in the egress FIFO and the flush
handshake, and those crossings are constrained there. The two clocks need no
phase relation. Each runs at its rated frequency within ±0.1%, and neither
stops while the other runs with codewords in flight. DEPART_DELAY, the
shortest profile length and the block's solve bound and timers are derived
for these two frequencies.

5.2 Insertion delay
-------------------

The insertion delay of each clock, from its pin to the register and macro
clock pins, is given below for balancing the chip's clock tree. The figures
are measured on the routed database of run R29, the one handed over, with the sign-off constraints, so
the SS figures carry the 5% late derate, and they count from the clock source
through the specified BUFx2 driver (44.9 ps to the core_clk pin at SS). The
timing models, written without that driver, count their arcs from the clock
pins and already contain these delays.

==========  ======  ===============  ===============  ===============
Clock       Corner  Mean (ps)        Min (ps)         Max (ps)
==========  ======  ===============  ===============  ===============
core_clk    SS      313.3            286.5            345.6
core_clk    TT      234.3            213.5            258.4
core_clk    FF      191.3            173.4            209.5
pma_clk     SS      176.2            168.1            181.5
pma_clk     TT      128.0            122.1            132.4
pma_clk     FF      102.0            96.9             106.5
==========  ======  ===============  ===============  ===============

5.3 Port budgets
----------------

The external delays that the block is signed off with are given below. They
are the share of the cycle left to the chip, counted from the mean clock
arrival at the block's registers. The budgets therefore hold when the chip's
clock reaches the framer and PMA registers with the block's mean insertion
delay.

========  =========  ======================================  ==================  ========
Clock     Direction  Ports                                   Max (ps)            Min (ps)
========  =========  ======================================  ==================  ========
core_clk  input      ingress_valid, ingress_data[63:0],      400                 0
                     ingress_start, ingress_profile[3:0],
                     ingress_type[1:0]
core_clk  output     ingress_ready                           400                 0
pma_clk   output     egress_valid, egress_data[63:0],        620                 0
                     egress_start, egress_reply
core_clk  both       scan_in[6:0], scan_out[6:0]             40% of the period   0
pma_clk   both       scan_in[7], scan_out[7]                 40% of the period   0
========  =========  ======================================  ==================  ========

Each input is driven by a BUFx2_ASAP7_75t_R and each port carries 10 fF in the
block's sign-off. The ingress inputs are registered on entry. ingress_ready
and the egress outputs come from flops, with ingress_ready and egress_valid
passing the reset and flush gating of section 6. Mode shift applies the same
delays to the ingress and egress ports with both clocks at 10 ns. The block's
share of each path is derived in the specification, section 9.

core_rst_n and pma_rst_n have no port budget (section 6). test_mode and
scan_en are held at 0 in mode func and at 1 in mode shift, so they carry no
timing arcs in the func timing models.


6. Resets
=========

6.1 Reset pins
--------------

Each clock domain has a low-active reset pin of its own, which can be asserted
and released asynchronously. The block synchronizes the release itself. The
two pins are described below.

==============================  ============================  ============================
Item                            core_rst_n                    pma_rst_n
==============================  ============================  ============================
Domain                          core_clk                      pma_clk
Port when the pin falls         ingress_ready low at once     egress_valid and ingress_ready
                                                              low at once
Flops reset                     two core_clk edges after the  two pma_clk edges after the
                                pin falls                     pin falls
Flops released                  two core_clk edges after the  two pma_clk edges after the
                                pin rises                     pin rises
Minimum length                  two rising edges of a         two rising edges of a
                                running core_clk              running pma_clk
==============================  ============================  ============================

ingress_ready is ANDed with both reset pins and egress_valid with pma_rst_n,
so a combinational path runs from each reset pin to ingress_ready and from
pma_rst_n to egress_valid. In test_mode the synchronizers are bypassed and
each pin acts on its domain's flops directly.

6.2 Sequencing
--------------

At power-up both pins must be held low while both clocks run, for at least the
minimum length of each. No order is required between the two pins, at
power-up or later.

A reset of either domain alone flushes both sides of the egress path through a
handshake that crosses both clocks. The flush ends only when both clocks have
run through it. ingress_ready returns about 16 core cycles after the core
reset is released, depending on the phase of the two clocks, and the framer
must wait for it.

A PMA reset reaches the core side without waiting for the handshake. A
core_clk flop samples pma_rst_n and holds the core-side flush from the first
core edge that sees the pin low until the PMA side's flush request has
crossed its synchronizer, after which the handshake holds it. ingress_ready
is therefore low in the first core cycle after pma_rst_n rises, however
short the reset, and a start word offered then is taken as a new packet when
ingress_ready rises after the flush.

6.3 Effect at the ports
-----------------------

The effect of a reset of one domain at the ports is given below. The cases of
the first cycles after a reset are listed in the interface specification,
section 5.

==============  ==================================  ==================================  =============
Event           Ingress                             Egress                              Profile table
==============  ==================================  ==================================  =============
core_rst_n low  ingress_ready low at once           egress_valid low while the PMA      set to 114 in
                                                    side is flushed, which may end a    all entries
                                                    pair early
pma_rst_n low   ingress_ready low at once and       egress_valid low at once            kept
                while the core side is flushed
==============  ==================================  ==================================  =============

Either reset drops each codeword that has not completely left and the queued
profile replies. After the flush the ingress discards words up to the next
start word.


7. Scan
=======

Scan is inserted after placement as eight chains, seven on core_clk and one on
pma_clk, so no chain crosses a clock domain. The flops are chained in
placement order, and each scan_out pin is driven by a BUFx2 beside the last
flop of its chain. The chains are listed below from the scan report of run
R8 (the same as R5 to R7).

=====  ========  ===========  ============  ===============  ===============
Chain  Clock     Input        Output        Length (flops)   Inverting
=====  ========  ===========  ============  ===============  ===============
0      core_clk  scan_in[0]   scan_out[0]   789              yes
1      core_clk  scan_in[1]   scan_out[1]   789              yes
2      core_clk  scan_in[2]   scan_out[2]   788              no
3      core_clk  scan_in[3]   scan_out[3]   788              no
4      core_clk  scan_in[4]   scan_out[4]   788              no
5      core_clk  scan_in[5]   scan_out[5]   788              no
6      core_clk  scan_in[6]   scan_out[6]   788              no
7      pma_clk   scan_in[7]   scan_out[7]   90               no
=====  ========  ===========  ============  ===============  ===============

Each flop passes its inverted output (QN) to the next, so a chain of odd
length inverts between scan_in and scan_out.

The test controls take the values below in the two signed-off modes.

=====  =========  =======  ======================================
Mode   test_mode  scan_en  Clocks
=====  =========  =======  ======================================
func   0          0        core_clk 1.0 GHz, pma_clk 777.6 MHz
shift  1          1        both 100 MHz
=====  =========  =======  ======================================

test_mode forces every clock gate on and bypasses the reset synchronizers.
scan_en selects the scan input of each scan flop. The implementation times
both pins only against one core period and without a hold check, so they must
change only while the clocks are slow or stopped. Capture, with test_mode high
and scan_en low, is not a signed-off mode, and no SDC file covers it.


8. Power
========

The power of the block is estimated by the sign-off power check on the
workload run. That run offers 24 full-length codewords at line rate, one every
347 core cycles, with both clocks at their func frequencies. The estimate and
its basis are given below.

=====================  ============================================================
Item                   Value
=====================  ============================================================
Power on the workload  91.6 mW (run R8), of which 77.2 mW in the macros
Corner                 TT (0.7 V, 25 C), the sign-off power corner
Switching activity     simulation of the workload without cell delays, so glitch
                       power is left out
SRAM macros            their typical Liberty power plus 3.0 mW per
                       fakeram_256x128 and 1.2 mW per fakeregfile_64x64
                       (21.6 mW for the 12 macros)
=====================  ============================================================

The macros have a typical view only, so their share is an estimate at all
corners, and so is the total.


9. Keep-outs
============

The abstract LEF obstructs the area of the block layer by layer as given
below. Around each signal pin the obstruction of its layer is cut back by one
spacing, so the chip reaches the pins from outside the outline.

========  ====================================================================
Layers    Over the block
========  ====================================================================
M1 to M6  obstructed over the whole outline, less the pins on M4 and M5
M7        obstructed except for the 0.096 um opening on each reserved track
          (section 3)
M8        obstructed over the whole outline, although the block has no M8
          shapes
M9        not obstructed. The supply straps of section 4 cover the core with
          0.512 um between neighbouring straps
========  ====================================================================

The chip must route nothing over the block on M1 to M8 except its feedthroughs
on the reserved M7 tracks.

Inside the block each SRAM macro keeps a halo of 2.0 um, and the macros and
their halos lie inside the core, which is inset from the outline on all
sides. No keep-out of the block reaches beyond its outline.


10. Open items
==============

The items below are open at the closing sign-off.

=================================  ==========================================
Item                               State
=================================  ==========================================
Standard's circulant table         The project's own table stands in, so the
                                   block does not yet encode the standard's
                                   code (the specification, section 13).
=================================  ==========================================
