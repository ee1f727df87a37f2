ECO 3: table handshake
======================

Release 2.0 mends two faults of the table handshake between the APB completer (``u_apb``) and the
command engine (``u_ops``).

The command tag is copied by the core with the command fields. The APB side sets the tag at the edge
that raises the request and holds it until the next request, and the core loads it into
``cmd_ack_tag`` when it takes the synchronised request. The tag no longer has a synchroniser of its
own, so a tag wire that arrives later than the request wire can no longer leave the core acknowledging
with the previous tag, which held ``apb_pready`` low until a reset.

A table 5 read keeps its counts until they have reached ``RDATAn``. The APB side sets a new flag,
``cmd_taken``, at the edge at which ``RDATAn`` load and ``apb_pready`` rises, and clears it as the next
request rises. The core copies it when it sees the request fall. If the flag is clear at the end of a
table 5 read, an APB reset cut the transfer, and the core adds the counts it sampled back into the
counters, stopping at 65535, in the cycle in which busy falls. The sampling cycle, saturation, command
timing and ordering against lookups are unchanged. The interface specification gives the rule in
section Commands.

The patches apply over those of ``eco/eco1`` and ``eco/eco2``. ``make eco3-sources`` applies all three
sets to a copy under ``build/eco3``, which release 2.0's layout (``make compact``) and its sign-off
configuration ``signoff/classifier_compact.toml`` read.

Patches
-------

Every patch applies with ``patch -p1`` from the project root, after the patches of ``eco/eco1`` and
``eco/eco2``.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - Patch
     - Files
     - Change
   * - ``rtl.patch``
     - ``rtl/cls_apb_slave.sv``, ``rtl/cls_op_engine.sv``, ``rtl/classifier.sv``
     - The tag synchroniser removed and the raw tag loaded at ``take``; the ``cmd_taken`` flag, the
       load of ``read_data`` only while the APB reset is released, ``answer_taken`` and the restore
       of the sampled counts
   * - ``spec.patch``
     - ``doc/interface.rst``
     - A table 5 read cut by an APB reset in section Commands, and release 2.0 in section Change notes
   * - ``model.patch``
     - ``model/classifier_model.py``
     - ``Classifier.restore_counters()`` and ``ApbPort.cut_command()``: a command cut by an APB reset
       is carried out whole, and a table 5 read that was not answered puts its counts back
   * - ``tb.patch``
     - ``tb/classifier_tb.sv``, ``tb/classifier_tb_tests.svh``, ``tb/README.rst``
     - The test ``cut_counters``, run at the end of each ``+test=resets`` run, since the bench holds
       twelve runs at most: eight rounds of keys with a parity error, a table 5 read cut 4 to 6
       ``apb_pclk`` cycles after its setup phase, before and after ``apb_pready`` rises, then a normal
       read, and the reads must add up to the results seen. The ``errors`` run cuts a read at 65535.
       A cut read relaxes the bench's counter and ``RDATAn`` checks only where ``apb_pready`` had risen
   * - ``tests.patch``
     - ``tests/model/test_classifier_model.py``, ``tests/unit/cls_op_engine``,
       ``tests/unit/cls_apb_slave``, ``tests/unit/cls_handshake``
     - Model tests of the cut commands. The engine bench drives ``cmd_taken`` and tests the restore
       (cuts before the load and as the acknowledge rises, two in a row, an event in the restore
       cycle, the stop at 65535, a taken read, trie and bucket commands). The completer bench checks
       ``cmd_taken`` and that nothing loads while the APB reset is low. The new bench of the pair
       delays one crossing wire at a time

Make targets
------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Target
     - Result
   * - ``eco3-sources``
     - ``build/eco3`` laid out as ``build/eco2``, and ``build/eco3/design.json`` with the RTL, bench,
       case, model and specification paths pointing at the copy. A file of the copy is replaced only
       when its content changes
   * - ``eco3-design``
     - ``build/eco3/grade/design.json``, the 1.55 GHz grade's description of the copy
   * - ``eco3-unit``
     - The unit benches of the command engine, the APB completer and the two together on the copy,
       in two and four states, built in ``build/eco3_unit``. The bench of the pair runs each crossing
       wire 30 ps late (the tag and the answer flag also 300 ps), and the tag wire 30 ps late on
       release 1.4's pair from ``build/eco2``, where it must report hung commands (14 of 400)
   * - ``eco3-model``
     - The reference model's tests on the copy, with its case files

Deliberate faults
-----------------

The faults in ``faults/`` patch the copy in ``build/eco3``. The sign-off run of release 2.0 plants each
one in its own copy of the project and build, and the bench must fail. The first eleven are the faults
of ``STATUS.ERROR`` and of release 1.1's counters, moved onto this copy.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Fault
     - Change
   * - ``error_*`` (seven)
     - As in ``eco/eco2``, on the copy's APB completer
   * - ``perr_same_cycle_dropped``, ``malformed_same_cycle_dropped``, ``perr_not_cleared``,
       ``malformed_saturated_kept``
     - As in ``eco/eco1``, on the copy's command engine
   * - ``cut_read_counts_lost``
     - A table 5 read cut by an APB reset loses its counts, as in releases 1.1 to 1.4
   * - ``taken_read_restored``
     - The counts of every table 5 read are added back, so a read that reached ``RDATAn`` is counted
       twice
   * - ``restored_count_wraps``
     - Counts added back wrap past 65535
   * - ``answer_flag_kept``
     - ``cmd_taken`` is never cleared, so every cut read after the first command counts as taken

The late tag cannot be planted this way, because the bench and the sign-off simulation give every wire
the same arrival. The unit bench of the handshake (``tests/unit/cls_handshake``) delays one crossing
wire at a time, and ``make eco3-unit`` also runs it on release 1.4's completer and command engine,
where it must find hung commands.
