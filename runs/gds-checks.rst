GDS stream checks
=================

``make gds`` builds ``6_final.gds`` from ``6_final.odb`` in two steps.
``flow/gds.tcl`` writes the DEF from the database, and ``flow/gds.py`` reads
it in KLayout with the platform's layer map and its own list of LEF files,
given as absolute paths. It then replaces each cell's LEF view with the
kit's LVT, RVT and SLVT layouts and writes the GDS. The script fails, and
writes no GDS, when any of these checks fails:

- every DEF component is an instance of the top cell ``upolu_brx``, the
  only top cell,
- every via in the DEF's routing is a via instance in the layout, name by
  name,
- every master has a LEF macro and a layout, except ``fakeregfile_128x64``,
  which the kit ships without one and which stays empty,
- the wiring (top cell and vias, without the cells) has shapes on M1 to M9
  and V1 to V8,
- the written file reads back with one top cell and the same cell count.

Trial on the placed database
----------------------------

The routed database did not exist yet, so the trial used the placed one
(``build/upolu_brx/3_place.odb``, copied to ``build/gds_trial`` and linked
there as ``6_final.odb``). Its only vias are those of the power grid. You
can repeat it with::

    make BUILD=build/gds_trial -o build/gds_trial/6_final.odb gds

It passed. The DEF took 1 s, the stream 12.8 s (14 s with start-up), in
210 MB. The GDS is 7,755,224 bytes with 83 cells, and a second run gives
the same bytes, because time stamps are left out.

==============================  ==========================================
Figure                          Trial
==============================  ==========================================
Cell instances                  58,258 of 70 masters
From the LVT layouts            47 masters, 54,917 instances
From the RVT layouts            6 masters, 3,220 instances
From the SLVT layouts           16 masters, 115 instances
Left empty                      ``fakeregfile_128x64``, 6 instances
Via instances                   33,714
Metal shapes, wiring / cells    79,519 / 557,658
Via shapes, wiring / cells      1,627,883 / 1,848,003
Pin shapes, wiring / cells      430 / 318,850
Labels in the wiring            409
==============================  ==========================================

Shape counts are flat. V1 counts 1,481,152 cuts in the wiring because the
grid's M1 to M2 vias are arrays of up to 5,116 cuts.

For comparison, ORFS's ``util/def2stream.py`` streamed the same DEF with
a ``.lyt`` made by ``util/generate_klayout_tech.py``. Both files have the
same 83 cells, the same instances and the same shapes on every layer. When
the DEF was copied to a folder six levels deep, the relative LEF paths of
that ``.lyt`` no longer reached the kit. KLayout then made 70 dummy macros
and placed 39,408 of the 39,647 flipped and rotated instances off their
sites, and the script exited with 0.
``flow/gds.py`` gave the same bytes from that folder as from the build
folder.

Checks seen failing
-------------------

Each check was run once on a bad input in ``build/gds_trial/bad``, made
from the trial's DEF::

    B=build/gds_trial
    G=$PLATFORM_DIR/gds
    $PYTHON_EXE flow/gds.py $B/6_final.def $B/bad/no_slvt.gds \
        --cell-gds $G/asap7sc7p5t_28_L_220121a.gds $G/asap7sc7p5t_28_R_220121a.gds
    sed '/^VIAS [0-9]* ;/,/^END VIAS/d' $B/6_final.def > $B/bad/no_vias.def
    $PYTHON_EXE flow/gds.py $B/bad/no_vias.def $B/bad/no_vias.gds
    sed '0,/ INVx1_ASAP7_75t_L + /s// INVx1_ASAP7_75t_XL + /' $B/6_final.def > $B/bad/unknown_master.def
    $PYTHON_EXE flow/gds.py $B/bad/unknown_master.def $B/bad/unknown_master.gds

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Bad input
     - What it printed
   * - the SLVT layouts left out, with ``--cell-gds`` naming only the LVT
       and RVT files
     - ``GDS: FAIL AND2x2_ASAP7_75t_SL has no layout (1 instance)`` and
       15 more SLVT masters, ``16 checks failed, no GDS written``, exit 1
   * - the DEF with its ``VIAS`` section deleted
     - 33,714 KLayout warnings such as ``Invalid via name:
       via8_9_1600_1600_14_14_114_114``, then ``GDS: FAIL DEF routing has
       9611 vias VIA23_1_3_36_36, the layout 0`` for each of the 12 vias,
       ``GDS: FAIL no V1 shapes in the wiring`` for V1 to V8 and M4,
       ``21 checks failed``, exit 1
   * - the DEF with one ``INVx1_ASAP7_75t_L`` renamed to
       ``INVx1_ASAP7_75t_XL``
     - ``GDS: FAIL INVx1_ASAP7_75t_XL has no LEF macro (1 instance)`` and
       ``GDS: FAIL INVx1_ASAP7_75t_XL has no layout (1 instance)``, exit 1
   * - ``make`` with ``PLATFORM_DIR=/tmp/no_platform``
     - ``GDS: FAIL missing input /tmp/no_platform/KLayout/asap7.lyt`` and
       eight more, then ``make: *** [Makefile:161:
       build/gds_trial/6_final.gds] Error 1``, and no GDS was left

A DEF with two LEF vias (``VIA12``, ``VIA23``) in a signal net and a
``VIA34 DO 3 BY 2`` array in a special net passed, with the six array vias
counted.

Not checked
-----------

The trial ran on a placed database, so the signal wires and the LEF vias of
a routed one have not been streamed yet, nor have fill and decap cells. The
script does not compare shapes with the database, nor run DRC or LVS on
the GDS. The sign-off decks do both. The SRAM stays an empty cell, so its
pins and obstructions are not in the GDS.

Stacked vias in the DEF (route run 5)
-------------------------------------

In route run 5 the closing ECO wrote its database after extraction for the
first time (route run 4 had passed the routed database through). The DEF
of that database writes some vias one after another at one point, as in
``( 75465 83205 ) VIA23 VIA12``, and the via count of ``flow/gds.py``,
which took only the first name after a point, failed the stream::

    GDS: FAIL DEF routing has 148812 vias VIA12, the layout 184088
    GDS: FAIL DEF routing has 314199 vias VIA23, the layout 334290
    GDS: FAIL DEF routing has 47563 vias VIA34, the layout 47566

The layout's figures equal the router's own via summary of the route
stage (184,088 up-vias on M1, 334,290 on M2, 47,566 on M3), so the count
was wrong and the layout right. The count now takes every name after a
point (``count_vias``). On that DEF it gives 184,088, 334,290 and 47,566,
and on a copy with one ``VIA23 VIA12`` cut to ``VIA23`` it gives 184,087
VIA12, one short of the layout, which the check fails.
