Upolu-BRX integration notes
===========================

Upolu-BRX is the burst receiver of one upstream port, so the OLT chip holds
eight instances. Each takes 24 ADC samples a cycle from the gearbox on its
north edge, trains on every burst's preamble and sends 4-bit soft values to
the LDPC decoder on the same edge. Software reaches it through a register
port on the south edge. This page gives what you need to place, connect,
constrain and test the macro. What the ports do cycle by cycle is in the
interface description.

The macro is 188.514 x 96.660 um as placed in placement run 2, with the
core 2.16 um inside each edge. Its 303 north pins run from 7.260 to
181.212 um at 0.576 um on M5, lane 0 at the west end, each lane's
``adc_data`` bits and then its ``soft_data`` bits, with the clock, reset and
burst control pins in the middle. The register port and scan pins are on
the south edge between the SRAM pairs. These figures hold until RTL freeze.

Ports and budgets
-----------------

Every budget below is the time that your logic outside the block may use.
It counts from the mean arrival of the clock at the block's registers, not
from the clock pin, so take the block's clock insertion delay from its
Liberty model when you balance your own tree. The minimum outside delay is
0 on every port, and the block meets hold against it. The block registers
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
two are asynchronous, and the block synchronizes everything that passes
between them, so you need no phase or frequency relation. The block's
timing takes 30 ps of setup and 8 ps of hold uncertainty on each clock, and
your clock's jitter and skew to the block must stay within that. In shift
mode both clocks run at 100 MHz under the same names.

Resets
------

``rst_n`` resets the ``clk`` domain and ``reg_rst_n`` the register-port front
end. Both are active low and may be asserted and released at any time,
independently. Each passes a two-flop synchronizer, and every flop takes a
synchronous reset, so the clocks must run during reset. Hold each reset low
for at least four cycles of its own clock (3.8 ns for ``rst_n``, 16 ns for
``reg_rst_n``).

At power-up, start both clocks, assert both resets, and release them in
either order. The register port gives no ``reg_ack`` until 16 ``clk`` cycles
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

    For a burst whose ``burst_start`` block arrives while earlier bursts still
    hold ``L`` unread payload blocks, the ring peaks when its payload starts,
    at about::

        L + (N - 1) * P + N * D + 3

    slots. The upstream scheduler must keep that peak within 256 slots and
    must have at most 16 bursts started and not yet delivered.

A burst that breaks the rule overflows. It delivers no soft value and the
OVERFLOWS counter counts it. The reference model computes the exact peak of
any traffic, and you should run your scheduler's worst traffic through it.
Do so in particular for runs of many short bursts, which the design review
(finding P1) shows can overflow while each burst keeps to the rule.

Scan
----

The block has full scan with nine chains: chains 0 to 7 on ``clk`` and
chain 8 on ``reg_clk``. No chain mixes clocks, and none ends on the first
stage of a synchronizer. For shift, drive ``scan_en`` high and run both
clocks at 100 MHz. The clock gates take ``scan_en`` as their test enable,
so every flop shifts. The SRAMs are not scanned, so your test program must
treat them as black boxes. Every scan flop shifts through its inverting
output, so a chain inverts when its length is odd. The chain lengths and
order come with the scan definition that the stitching step writes. In
functional mode hold ``scan_en`` at 0. The shift-mode constraints are in
``constraints/upolu_brx.shift.sdc``, but shift timing has not yet been
judged after a clock tree.

Supplies and IR drop
--------------------

The block has one supply, VDD and VSS, with no power switch. Its supply
pins are the M9 straps of its grid, 1.6 um wide at a pitch of 16.2 um
(``flow/pdn.tcl``). Connect your grid to them along their length. The block
uses every metal layer up to M9, with signals on M2 to M7 and power on M8
and M9, so route no chip-level wire over it.

The block's grid is planned to hold its static IR drop within 2.5% of the
supply on each rail, measured from its M9 pins with each SRAM taken at 3 mW.
The sign-off IR-drop check has not run yet, so this rests on the planning
estimate in the floorplan and power plan (Layers and power grid) and is not
a result. That 2.5% is the block's share only. The drop in your chip-level
grid, from the bumps down to those pins, adds to it, so budget it within the
chip's own limit.

Power figures
-------------

The power figures come from sign-off and are not available yet. The
sign-off power check runs the sustained workload of the testbench on the
final netlist with extracted parasitics at 941 ps, and gives the total power
with its internal, switching and leakage parts. The leakage recovery report
gives the Vt mix and the leakage at TT, 25 C. Both will stand in the results
table of the README. Until then, take the IR-drop plan's assumption of 40 mW
for the logic and 3 mW per SRAM only as a planning figure.

Hand-off views
--------------

``make views`` builds the views that you integrate. The target is planned
and the Makefile does not have it yet.

=====================  ===============================================================
View                   Content
=====================  ===============================================================
GDS                    the layout after the leakage ECO
LEF                    the abstract with pins, supply pins and obstructions
Liberty, SS and FF     the block's timing model at the slow (0.63 V, 100 C) and fast
                       corners
Netlist                the Verilog netlist after the leakage ECO
SPEF                   the extracted parasitics of that netlist
SDC                    the constraints of each mode, functional and shift
=====================  ===============================================================

The SRAM has only a typical timing view, which the flow times 10% slower
and faster at both corners. Paths through the SRAMs in the Liberty model
therefore rest on that estimate.

The kit ships no layout for ``fakeregfile_128x64``. The GDS therefore holds
the six SRAM instances as empty cells of that name, and you merge the
memory's own layout at the chip level. Sign-off takes the SRAM as a black
box, checking only its pins and the spacing of the block's metal to its
obstructions.
