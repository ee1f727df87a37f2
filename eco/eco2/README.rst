ECO 2: error flag in STATUS
===========================

From release 1.4 on, ``STATUS`` bit 2 (``ERROR``) records that an APB transfer has ended with
``apb_pslverr`` since software last read ``STATUS``. Every transfer that ends with ``apb_pslverr``
sets it, including a command lost to a core reset. A ``STATUS`` read returns the flag as it was
before the read and clears it as the read ends. The flag has no reset pin and is cleared at the APB
clock edges of an APB reset. Core reset leaves it as it is. Ports, pins, timing budgets, command
timing, the other ``STATUS`` bits and the core side are unchanged. The interface specification
gives the rule in section Error flag.

Release 1.4 is a change in metal of release 1.3, whose RTL is release 1.1's, so the patches apply
over release 1.1's patched copy. ``make eco2-sources`` applies release 1.1's patches and then these
to a copy under ``build/eco2``, and the sign-off configuration ``signoff/classifier_eco2.toml``
judges that copy.

Patches
-------

Every patch applies with ``patch -p1`` from the project root, after the patches of ``eco/eco1``.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - Patch
     - Files
     - Change
   * - ``rtl.patch``
     - ``rtl/cls_apb_slave.sv``
     - A flag register, set at the end of every transfer that ends with ``pslverr`` and cleared at
       the end of a ``STATUS`` read, read as ``STATUS`` bit 2. It is cleared synchronously while the
       APB reset is held, as ``pready``, ``pslverr`` and the command registers are
   * - ``spec.patch``
     - ``doc/interface.rst``
     - ``ERROR`` in the ``STATUS`` row of section Registers, a section Error flag after it, the
       clear in the APB reset row of section Resets, and a section Change notes at the end with
       releases 1.1 and 1.4
   * - ``model.patch``
     - ``model/classifier_model.py``
     - The register port keeps the flag: set by every ``apb_pslverr``, returned and cleared by a
       ``STATUS`` read, cleared by ``apb_reset()``. ``lose_command()`` stands for a command cut
       short by a core reset
   * - ``tb.patch``
     - ``tb/classifier_tb.sv``, ``tb/classifier_tb_tests.svh``, ``tb/README.rst``
     - Every ``STATUS`` read is checked against the flag that the transfers since the previous read
       and the last APB reset give. The tables run sets it by every cause of ``apb_pslverr`` and
       checks that no other transfer moves it. The resets run checks that core reset keeps it, that
       a refused and a lost command set it and that APB resets across a transfer clear it. The
       random run reads ``STATUS`` in traffic
   * - ``tests.patch``
     - ``tests/model/test_classifier_model.py``, ``tests/unit/cls_apb_slave/Makefile``,
       ``tests/unit/cls_apb_slave/cls_apb_slave_tb.sv``
     - Model tests of every cause, of the clear and of the resets. A unit bench of the APB
       completer with a stand-in for the core, with transfers back to back around ``STATUS`` reads,
       a command lost to core reset and APB resets in every cycle of a transfer

The case files are unchanged, because they hold no ``STATUS`` read. ``python3
tests/cases/gen_cases.py --check`` run in the copy with the patched model finds no difference, and
the copy's model tests make the same comparison.

Make targets
------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Target
     - Result
   * - ``eco2-sources``
     - ``build/eco2`` laid out as ``build/eco1``, with ``doc/interface.rst`` and
       ``tests/unit/cls_apb_slave`` as well, and ``build/eco2/design.json`` with the RTL, bench, case,
       model and specification paths pointing at the copy. A file of the copy is replaced only when
       its content changes
   * - ``eco2-design``
     - ``build/eco2/grade/design.json``, the 1.55 GHz grade's description of the copy (core clock
       at 645 ps, the grade's functional and shift constraints), which the sign-off run reads
   * - ``eco2-unit``
     - The APB completer's unit tests on the copy, in two and four states, built in
       ``build/eco2_unit``
   * - ``eco2-model``
     - The reference model's tests on the copy, with its case files

``scripts/eco2_sources.mk`` defines ``ECO2_DIR`` (default ``build/eco2``), ``ECO2_RTL_FILES`` and
``ECO2_DESIGN`` for other make code.

Deliberate faults
-----------------

The faults in ``faults/`` patch ``build/eco2/rtl/cls_apb_slave.sv``. The sign-off run plants each one
in its own copy of the project and build, and the bench must fail.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Fault
     - Change
   * - ``error_lost_command_not_set``
     - A command lost to a core reset leaves the flag as it was
   * - ``error_cleared_by_other_read``
     - A read of any register clears the flag
   * - ``error_not_cleared_by_read``
     - A ``STATUS`` read leaves the flag set
   * - ``error_cleared_before_sampled``
     - The flag is cleared in the setup phase of a ``STATUS`` read, so the read returns 0
   * - ``error_set_by_command``
     - Every ``COMMAND`` transfer sets the flag, with or without ``pslverr``
   * - ``error_cleared_by_core_reset``
     - Core reset clears the flag
   * - ``error_kept_through_apb_reset``
     - APB reset leaves the flag as it was
