CI flow checks seen failing
===========================

Each of the project's own flow checks was run once on a deliberately bad
input, on a copy outside the checkout, to see it fail.

.. list-table::
   :header-rows: 1
   :widths: 20 35 45

   * - Check
     - Bad input
     - What it printed
   * - ``scripts/check_floorplan.py``
     - the placed database with the SRAM ``g_bank[1].g_column[1]`` moved
       5 um east
     - exit 1, three failures: channel 3 at 19.050 um, rows inside that
       macro's keep-out, pair 1 off its lanes (91.76 against 89.24 um)
   * - ``flow/checks.tcl``
     - the functional SDC with an input delay on a port that does not exist
     - ``[WARNING STA-0366] port 'no_such_port' not found.`` and ``Checks:
       FAIL the func constraints match nothing somewhere or leave paths
       unconstrained``, exit 1
   * - ``scripts/reset_xcheck.sh``
     - a copy of the RTL with ``reg_ack <= 1'b0`` taken out of the reset
       branch of ``brx_register_port``, passed with ``RTL_DIR``
     - ``RESET XCHECK FAIL reg_ack=x at 34347.5 ps``, 459 failed checks,
       exit 1

Not seen failing yet: the macro legality and supply-pin parts of
``flow/checks.tcl``, and the floorplan check's test that no chain ends on a
synchronizer's first stage.
