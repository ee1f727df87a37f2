ECO 3: table handshake
======================

Release 2.0 mends two faults of the table handshake between the APB completer (``u_apb``) and the
command engine (``u_ops``).

The command tag is copied by the core with the command fields. The APB side sets the tag at the edge
that raises the request and holds it until the next request, and the core loads it into
``cmd_ack_tag`` when it takes the synchronised request. The tag no longer has a synchroniser of its
own, so a tag wire that arrives later than the request wire can no longer leave the core acknowledging
with the previous tag, which held ``apb_pready`` low until a reset.

A table 5 read keeps its counts until the requester has received them. The APB side keeps an answer
flag for each value of the command tag (``cmd_taken``): it sets the flag of a command's tag at the edge
at which the ``COMMAND`` transfer ends with ``apb_pready`` high, and clears it at the first edge of an
APB reset that cuts the command after its request rose, in the cycle in which ``apb_pready`` is high too.
When the core takes the next command, it reads the flag of its last command's tag; a table 5 read whose
flag is clear puts the counts it sampled, still held in the read data register, back into the
counters, stopping at 65535. Commands that the core takes one after the other have different tags, so
the flag is still that command's own. ``RDATAn`` load as ``apb_pready`` rises, and no longer at an edge
at which the APB reset is low. The sampling cycle, saturation, command timing, ``STATUS.BUSY`` and
ordering against lookups are unchanged. The interface specification gives the rule in section
Commands.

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
     - The tag synchroniser removed and the raw tag loaded at ``take``; the answer flags
       ``cmd_taken``, the load of ``read_data`` only while the APB reset is released, and the restore of
       the sampled counts when the next command is taken (``restore_pending``, ``counts_restored``)
   * - ``spec.patch``
     - ``doc/interface.rst``
     - A table 5 read cut by an APB reset in section Commands, and release 2.0 in section Change notes
   * - ``model.patch``
     - ``model/classifier_model.py``
     - ``Classifier.restore_counters()`` and ``ApbPort.cut_command()``: a command cut by an APB reset
       is carried out whole, ``RDATAn`` take its answer only if ``apb_pready`` had risen, and a cut
       table 5 read puts its counts back
   * - ``tb.patch``
     - ``tb/classifier_tb.sv``, ``tb/classifier_tb_tests.svh``, ``tb/README.rst``
     - The test ``cut_counters``, run at the end of each ``+test=resets`` run, since the bench holds
       twelve runs at most: eight rounds of keys with a parity error, a table 5 read cut 4 to 6
       ``apb_pclk`` cycles after its setup phase, before and after ``apb_pready`` rises, then a normal
       read, and the reads received must add up to the results seen. The ``errors`` run cuts a read at
       65535. A read cut after ``apb_pready`` rose leaves ``RDATAn`` unknown to the bench
   * - ``tests.patch``
     - ``tests/model/test_classifier_model.py``, ``tests/unit/cls_op_engine``,
       ``tests/unit/cls_apb_slave``, ``tests/unit/cls_handshake``
     - Model tests of the cut commands. The engine bench, with the real completer, tests the restore
       (cuts as the acknowledge rises, before the load and while ``apb_pready`` is high, two in a row,
       an event in the cycle of the restore, the stop at 65535, a received read, trie and bucket
       commands). The completer bench checks the answer flags at every edge and that nothing loads
       while the APB reset is low. The new bench of the pair delays one crossing wire at a time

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
     - The counts of every table 5 read are added back, so a read that was received is counted twice
   * - ``restored_count_wraps``
     - Counts added back wrap past 65535
   * - ``answer_flag_not_cleared``
     - An APB reset that cuts a command leaves its tag's answer flag as it was, so a cut read after a
       received one with the same tag counts as received

The late tag cannot be planted this way, because the bench and the sign-off simulation give every wire
the same arrival. The unit bench of the handshake (``tests/unit/cls_handshake``) delays one crossing
wire at a time, and ``make eco3-unit`` also runs it on release 1.4's completer and command engine,
where it must find hung commands.
