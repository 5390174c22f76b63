Upolu-BRX integration notes
===========================

Upolu-BRX is the burst receiver of one upstream port, so the OLT chip holds
eight instances. Each takes 24 ADC samples a cycle from the gearbox on its
north edge, trains on every burst's preamble and sends 4-bit soft values to
the LDPC decoder on the same edge. Software reaches it through a register
port on the south edge. This page gives what you need to place, connect,
constrain and test the macro. What the ports do cycle by cycle is in the
interface description.

The macro is 188.514 x 96.660 um, and its core of 184.194 x 92.340 um
stands 2.16 um inside each edge. Its 303 north pins run from 7.260 to
181.212 um at 0.576 um on M5, lane 0 at the west end, each lane's
``adc_data`` bits and then its ``soft_data`` bits, with the clock, reset and
burst control pins in the middle. The 104 register port and scan pins are
on M5 on the south edge, between the SRAM pairs. Every pin lies on the die
edge. The GDS of route run 11 has this outline.

Ports and budgets
-----------------

Every budget below is the time that your logic outside the block may use.
It counts from the mean arrival of the clock at the block's registers, not
from the clock pin, so balance your own tree to the block's clock insertion
(see Clocks). The minimum outside delay is 0 on every port, and the block
meets hold against it. The block registers
every input at its pin and drives every output from a flop.

=====================  =========================================  ========  =====  =====================
Interface              Ports                                      Clock     Edge   Budget outside
=====================  =========================================  ========  =====  =====================
ADC samples            ``adc_valid``, ``adc_data[191:0]``         clk       north  input 380 ps
Burst control          ``burst_start``, ``burst_end``,            clk       north  input 470 ps
                       ``burst_preamble[6:0]``
Soft values            ``soft_valid``, ``soft_first``,            clk       north  output 470 ps
                       ``soft_last``, ``soft_data[95:0]``
Compute clock, reset   ``clk``, ``rst_n``                                   north  asynchronous reset
Register port          ``reg_req``, ``reg_write``,                reg_clk   south  1.8 ns input,
                       ``reg_addr[15:0]``, ``reg_wdata[31:0]``,                    1.8 ns output
                       ``reg_ack``, ``reg_rdata[31:0]``
Register clock, reset  ``reg_clk``, ``reg_rst_n``                           south  asynchronous reset
Scan                   ``scan_en``, ``scan_in[8:0]``,             both      south  shift mode only
                       ``scan_out[8:0]``
=====================  =========================================  ========  =====  =====================

The north pins run lane by lane from west to east, ``adc_data`` of lane
``i`` and then ``soft_data`` of lane ``i``, with the control pins in the
middle. The functional constraints (``constraints/upolu_brx.func.sdc``)
assume a BUFx4 driving every input and a load of 4 fF on every output. If
your drivers are weaker or your loads heavier, the budgets no longer hold.

Clocks
------

``clk`` runs at 1.0625 GHz (941 ps) and ``reg_clk`` at 250 MHz (4 ns). The
two are asynchronous and need no phase relation. The block synchronizes
everything that passes between them, and the register port's crossing and
its reset windows hold at these rated frequencies (specification, Register
port and resets). The block's
timing takes 30 ps of setup and 8 ps of hold uncertainty on each clock, and
your clock's jitter and skew to the block must stay within that. In shift
mode both clocks run at 100 MHz under the same names.

The clock insertion below runs from the clock pin to the registers' and
SRAMs' clock pins, without your driver, on the recovered database of
route run 11. The earliest and
latest figures are the Liberty model's clock tree path arcs for a rising
edge, and the mean is the mean arrival at the registers, from which the port
budgets count.

=========  ======  ==============  ===========  ==============
Clock      Corner  Earliest (ps)   Mean (ps)    Latest (ps)
=========  ======  ==============  ===========  ==============
clk        SS      232.7           253.6        323.4
clk        FF      141.4           156.0        190.1
reg_clk    SS      52.2            55.1         59.0
reg_clk    FF      31.8            33.5         36.1
=========  ======  ==============  ===========  ==============

The latest ``clk`` arrivals are at the SRAMs' clock pins.

Resets
------

``rst_n`` resets the ``clk`` domain and ``reg_rst_n`` the register-port front
end. Both are active low and may be asserted and released at any time,
independently. Each passes a two-flop synchronizer, and every control flop
takes a synchronous reset, so the clocks must run during reset. Hold each reset low
for at least four cycles of its own clock (3.8 ns for ``rst_n``, 16 ns for
``reg_rst_n``) and, once released, keep it high for at least two (1.9 ns for
``rst_n``, 8 ns for ``reg_rst_n``).

At power-up, start both clocks, hold ``reg_req`` low, assert both resets,
and release them in either order. The register port gives no ``reg_ack`` until 16 ``clk`` cycles
after the ``clk`` domain leaves reset. An access that you start earlier
simply waits, so a read of ID (0x4252_5801) tells you that the block is
ready. Blocks at the inputs are ignored during a ``clk`` reset and until the
next ``burst_start`` after it. A reset of the front end alone leaves traffic,
registers and counters untouched. Note that a reset takes effect only after
its synchronizer, so for a few cycles after you assert it an acknowledge
can still appear (design review, finding P3).

Burst traffic
-------------

Present one block per cycle with ``adc_valid``. A burst starts with a block
that carries ``burst_start`` and its preamble length ``P`` (1 to 64 blocks)
on ``burst_preamble``, and ends with the block that carries ``burst_end``,
which must come after at least one payload block. The input never stalls and
the soft values have no back-pressure. Each burst is trained in ``N`` passes
over its preamble (CONTROL.PASSES, 1 to 3), with ``D`` = 16 cycles between a
pass and the next pass or the payload.

Training delays the payload, and the lag that builds up in the ring drains
only in cycles without ``adc_valid``. The upstream scheduler must therefore
space the bursts. The rule, from the specification:

    Let ``L`` be the number of read cycles that earlier bursts still owe when
    a burst's ``burst_start`` block arrives: their unread payload blocks, and
    for a burst that has not reached its payload also its remaining pass reads
    and ``D`` waits. The ring then peaks when the new burst's payload starts,
    at about::

        L + (N - 1) * P + N * D + 3

    slots. The upstream scheduler must keep that peak within 256 slots and
    must have at most 16 bursts started and not yet delivered.

A burst that breaks the rule overflows. It delivers no soft value and the
OVERFLOWS counter counts it. The reference model computes the exact peak of
any traffic, and you should run your scheduler's worst traffic through it.

Scan
----

The block has full scan with nine chains: chains 0 to 7 on ``clk`` and
chain 8 on ``reg_clk``. No chain mixes clocks, and none ends on the first
stage of a synchronizer. For shift, drive ``scan_en`` high and run both
clocks at 100 MHz. The clock gates take ``scan_en`` as their test enable,
so every flop shifts. The SRAMs are not scanned, so your test program must
treat them as black boxes. Every scan flop shifts through its inverting
output, so a chain inverts when its length is odd. The chain lengths and
order come with the scan definition that the stitching step writes. Hold
``scan_en`` at 0 in functional mode. It is static in both modes and has no
timing arc in the Liberty model, so let it settle before the first shift
edge. The shift-mode constraints are in
``constraints/upolu_brx.shift.sdc``. They hold the scan flops' SE pins at 1
and the clock gates' at 0, so that every flop, the gated ones included, is
clocked and timed, and sign-off met them at every corner in route run 11.

Placement and keep-outs
-----------------------

The abstract obstructs every layer from M1 to M9 over the block's shapes,
which span 2.16 to 186.354 um across and the full height. Route no
chip-level wire over the block. The 2.16 um strips at the west and east
edges hold no shapes. Every pin is reached from outside the edge, so leave
routing room on M4 and M5 in front of the north and south pin rows. A trial
top routed all 407 signal pins straight from the edge on M5 without a
router marker (views run 1). The SRAMs inside keep halos of 2 um, which the
abstract covers.

Supplies and IR drop
--------------------

The block has one supply, VDD and VSS, with no power switch. Its supply
pins are the vertical M9 straps of its grid (``flow/pdn.tcl``), 1.6 um wide
and 92.358 um long, from 2.151 to 94.509 um. VSS and VDD alternate 3.2 um
apart at a pitch of 16.2 um:

======  =======  ===================================  ==========================
Supply  Straps   Left edges (um from the west edge)   Pitch
======  =======  ===================================  ==========================
VSS     12       5.36 to 183.56                       16.2 um
VDD     11       8.56 to 170.56                       16.2 um
======  =======  ===================================  ==========================

Connect your grid to each strap along its length, from the Pad layer above
by V9 or with M9 of your own on the same tracks. The block uses every metal
layer up to M9, with signals on M2 to M7 and power on M8 and M9.

The block's own static IR drop, measured from its M9 pins by sign-off with
the power of the workload below, is at most 11.7 mV (1.67%) on either rail
on the recovered database of route run 11, within the 2.5% budget on each
rail. It rests on the SRAMs' typical-only power view and is an estimate in
that share. The drop in your chip-level grid, from the bumps down to those
pins, adds to it, so budget the sum within the chip's own limit.

Power figures
-------------

Sign-off runs the sustained workload of the testbench on the final netlist
with extracted parasitics at 941 ps, at the typical corner (0.7 V, 25 C).
The figures below are those of the recovered database of route run 11,
the one that the views are written from.

========================  ====================  =====================
Figure                    One instance          Eight instances
========================  ====================  =====================
Total                     78.4 mW               627.3 mW
SRAMs                     53.1 mW               424.9 mW
Registers                 9.6 mW                76.8 mW
Logic                     11.8 mW               94.3 mW
Clock tree                3.9 mW                31.4 mW
Leakage                   0.80 mW               6.38 mW
========================  ====================  =====================

Of the leakage, the SRAM models give 773 uW at TT and the standard cells
22 uW, after the recovery left 80.6% of them in RVT (leakage recovery
document).

The SRAM figure comes from the SRAM's typical-only Liberty view and is an
estimate.

Hand-off views
--------------

``make views`` builds the views in ``build/views`` from the leakage ECO's
database. ``VIEWS_ODB`` names another database, and ``VIEWS_SPEF`` and
``VIEWS_GDS`` its SPEF and GDS when they do not stand beside it. The target
then reads every view back in the tool that uses it and fails if a read
fails or the ports differ.

=============================  ==========================================================
View                           Use
=============================  ==========================================================
``upolu_brx.gds``              Merge it into the chip's layout. It is the layout as
                               streamed from the database, with the SRAMs as empty cells.
``upolu_brx.lef``              Place and route the chip with it. It gives the outline, the
                               signal pins on M5, VDD and VSS on M9, and full
                               obstructions on M1 to M9.
``upolu_brx_ss_late.lib``,     Time the chip with the block as one cell, at the slow
``upolu_brx_ss_early.lib``,    (0.63 V, 100 C) and fast (0.77 V, 0 C) corners. Read
``upolu_brx_ff_late.lib``,     each corner's late library with ``read_liberty -max``
``upolu_brx_ff_early.lib``     and its early one with ``-min``.
``upolu_brx.v``                Use it for flat timing, LVS and simulation. It has no fill,
                               tap or decap cells and no supply ports.
``upolu_brx.spef``             Read it with the netlist at both corners for flat timing.
``upolu_brx.func.sdc``,        The block's constraints in each mode, for timing the
``upolu_brx.shift.sdc``        block alone from the netlist and SPEF.
=============================  ==========================================================

The kit's extraction rules hold one process corner, so one SPEF serves both
timing corners, as it does in sign-off. The SDC views are the committed
constraints as read on the final database. Their port budgets therefore
name the clock pin of the register nearest the mean clock arrival, and they
read without the sign-off's SDC helpers.

The Liberty models give the block's own timing at its pins, with its 5%
on-chip variation in. Each corner has a late and an early library, because
OpenSTA keeps one arc between two pins. Both hold a setup check at every
input that reaches a register, a hold check at each of them but the two
resets, and the clock insertion at ``clk`` and ``reg_clk``. Each check is
the worst of the block's own, with the data late and the capturing clock
early for setup, and the other way round for hold. The late library holds
every output's latest clock-to-output, for setup at your registers, and the
early library its earliest, for hold there. The scan ports are timed as
well. Read each corner's pair, and keep your cell derates off the block,
since its arcs hold its variation already::

    read_liberty -corner ss -max upolu_brx_ss_late.lib
    read_liberty -corner ss -min upolu_brx_ss_early.lib
    set_timing_derate -early -cell_delay 1.0 [get_cells u_brx*]
    set_timing_derate -late -cell_delay 1.0 [get_cells u_brx*]

A derate left on the block only moves its clock-to-output by up to 5% to
the safe side.

Every arc counts from the pins. Your tool adds the delay of your drivers
into the pins' capacitance, as it does for any cell. The models take the
BUFx4 of the block's constraints out of the block's timing in the same way,
so that with such a driver you get the block's own figures. Each
clock-to-output table holds the block's own load on its output, which is
why the output pins have no capacitance, and its loads include the 4 fF of
the constraints. ``make views`` writes OpenSTA's model of each corner and
times the ports again in the same session with the derates and drivers in
place (``flow/views_model.tcl``). A second session times the checks in
shift mode, and ``flow/views_liberty.py`` puts the worse figures into the
two libraries.

Compared with the block's own timing under the same constraints in views
run 5 (route run 11's recovered database), the models are optimistic in 1
of the 1,648 checks: the setup of ``scan_in[4]`` in shift mode at FF, by
0.002 ps, where the block has 5.87 ns of slack. The models' checks are
the worse of those timed in functional and in shift mode. Over the 394
timed ports in functional mode and the 18 scan ports in shift mode, 824
checks at each corner, the model's slack less the block's lies within
these bounds, in ps (a positive figure is optimistic):

======================  ==================  ==================
Check                   SS                  FF
======================  ==================  ==================
input setup             -1.650 to +0.001    -0.297 to +0.002
input hold              -0.000 to +0.000    -0.000 to +0.000
clock to output, late   -0.000 to +0.000    -0.000 to +0.000
clock to output, early  +0.000 to +0.000    -0.000 to +0.000
======================  ==================  ==================

The comparison fails on a check more than 0.001 ps optimistic, so views
run 5 failed on that check. The
comparison puts 4 fF on every output and a BUFx4 in front of every input,
as the constraints do. At other loads the tables interpolate between their
points, and other drivers give other figures, neither of which was
compared. The resets were not compared either, since the block bounds them
with a maximum delay that ignores the clock latency. The models are meant
for implementation and planning. Sign the chip off flat with
``upolu_brx.v`` and ``upolu_brx.spef`` for every instance. The SRAM has
only a typical timing view, which the block's timing widens by 10% at both
corners. No port path passes through an SRAM, so the models' port arcs do
not rest on that view.

The kit ships no layout for ``fakeregfile_128x64``. The GDS therefore holds
the six SRAM instances as empty cells of that name, and you merge the
memory's own layout at the chip level. Sign-off takes the SRAM as a black
box, checking only its pins and the spacing of the block's metal to its
obstructions.
