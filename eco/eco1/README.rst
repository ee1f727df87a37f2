ECO 1: counters clear on read
=============================

From release 1.1 on, a read of table 5 clears the parity-error and malformed counters. The read
returns the counts as before and sets both counters to zero in the cycle in which it samples them. An
event in that cycle is counted in the new period, so its counter restarts at 1. Saturation at 65535
is unchanged, and a saturated counter clears on a read as well. Ports, command timing, slots and
ordering against lookups are unchanged. The interface specification gives the rule in section
Commands.

Release 1.0 is signed off and ``rtl/`` is locked, so the change is kept as patches against the
release sources. ``make eco1-sources`` applies them to a copy under ``build/eco1``, and the sign-off
configuration ``signoff/classifier_eco1.toml`` judges that copy.

Patches
-------

Every patch applies with ``patch -p1`` from the project root.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - Patch
     - Files
     - Change
   * - ``rtl.patch``
     - ``rtl/cls_op_engine.sv``
     - On a counter read, ``perr_count`` and ``malformed_count`` load 1 if their event pulse is high
       in the sampling cycle, else 0. The rest of the counter logic is as in release 1.0
   * - ``model.patch``
     - ``model/classifier_model.py``
     - A table 5 read returns the counts and sets both to zero
   * - ``tb.patch``
     - ``tb/classifier_tb.sv``, ``tb/classifier_tb_tests.svh``, ``tb/README.rst``
     - Every counter read is checked as the events since the previous read. The errors run adds back
       to back reads, a sweep of malformed keys across the sampling cycle and a read after
       saturation, and the random run checks that its counter reads add up to every parity error
       and malformed key
   * - ``tests.patch``
     - ``tests/model/test_classifier_model.py``, ``tests/unit/cls_op_engine/cls_op_engine_tb.sv``,
       ``tests/cases/lookup/ops.hex``
     - Model tests of the clear, of reads after saturation and of read sums. Unit tests with events
       placed by the engine's own read strobe in the sampling cycle and the cycle before it, events in
       every cycle across a read, and a read of saturated counters. The case file's counter reads
       as the patched model gives them
   * - ``design.patch``
     - ``design.json``
     - The vectors run names its case folder, so that the copy's case files are played

The ``ops.hex`` hunk is generated. It was written by ``python3 tests/cases/gen_cases.py`` run in the
copy with the patched model, and the copy's model tests regenerate the case files and compare them.

Make targets
------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Target
     - Result
   * - ``eco1-sources``
     - ``build/eco1/rtl`` with every RTL file of ``design.json``, ``build/eco1/tb`` and
       ``build/eco1/model``, the test folders that the patches change, and ``build/eco1/design.json``
       with the RTL, bench, case and model paths pointing at the copy. A file of the copy is
       replaced only when its content changes
   * - ``eco1-unit``
     - The command engine's unit tests on the copy, in two and four states
   * - ``eco1-model``
     - The reference model's tests on the copy, with its case files
   * - ``eco1``
     - The copy, its synthesis (the reference of the sign-off equivalence check), the change of the
       release 1.0 routed database by ``flow/eco_counters.tcl`` into ``build/eco1/final``, its timing
       reports, GDS and views
   * - ``eco1-equiv``
     - The proof of the changed netlist against the patched RTL
   * - ``eco1-own-checks``
     - The project's own checks on the changed database
   * - ``eco1-views-commit``
     - Copies the abstract and the timing models to ``views/1.1``

``scripts/eco_sources.mk`` defines ``ECO_DIR`` (default ``build/eco1``), ``ECO_RTL_FILES`` (the
copy's RTL in ``design.json`` order) and ``ECO_DESIGN`` for other make code.

Deliberate faults
-----------------

The faults in ``faults/`` patch ``build/eco1/rtl/cls_op_engine.sv``. The sign-off run plants each one
in its own copy of the project and build, and the bench must fail.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Fault
     - Change
   * - ``perr_same_cycle_dropped``
     - A parity error in the sampling cycle is lost
   * - ``malformed_same_cycle_dropped``
     - A malformed key in the sampling cycle is lost
   * - ``perr_not_cleared``
     - The parity-error count is not cleared by a read, as in release 1.0
   * - ``malformed_saturated_kept``
     - A malformed count at 65535 is not cleared by a read
