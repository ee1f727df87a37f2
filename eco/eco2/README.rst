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

Metal-only change
-----------------

Release 1.4 is release 1.3's routed database with seven spare cells of cluster ``apb_0`` wired into the
function above. The base layers are release 1.3's: no cell is added, removed, moved or resized, and wires
and vias change only on M1 to M5 and V1 to V4. ``make eco2`` makes the change from release 1.3's routed
database into ``build/eco2`` in three stages, each run again only when its inputs change:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Stage
     - Work
   * - ``route/1_edit``
     - ``flow/eco_status_error.tcl`` reads release 1.3's routed database, moves the spare pins from the
       cluster's tie net to the nets below, moves bit 2 of the read data register to the new read value
       and removes the wiring of every net that changed. It writes the list of those nets (16)
   * - ``route/2_route``
     - ``flow/eco_route_held.tcl`` reads the edited DEF and turns the wiring of every other net (80,915
       nets, 2,016,432 shapes) into special wiring, which the global and detailed routers treat as fixed,
       so that neither can move or rip up a neighbour. It then routes the 16 nets on M2 to M5 alone.
       ``scripts/eco_parallel_run.py`` then looks for wires on adjacent M4 or M5 tracks that run side by
       side for more than 0 and less than 44 nm, which the flow's KLayout deck refuses (M4.S.5, M5.S.5)
       and the LEF does not tell the router. Each such run that release 1.3 lacks gets a thin keep-out on
       the new wire's track, clear of the old wiring, and the nets are routed again, for up to four
       rounds
   * - ``final``
     - ``scripts/splice_nets.py`` puts the wiring of the 16 nets from the routed DEF into the edited DEF,
       whose other nets are written exactly as in release 1.3, and ``flow/eco_final_def.tcl`` reads the
       result into the final database, DEF and netlist. Timing reports, GDS and views follow as for the
       other releases

Cone analysis
-------------

Release 1.3's netlist was traced from the completer's registers and ports (``make eco2-paths`` reports the
timing of the same pins). The synthesis keeps each register's true value in the flop, whose only output is
``QN``, so every register output below is inverted.

.. list-table:: Signals of release 1.3 that the change reads
   :header-rows: 1
   :widths: 26 20 54

   * - Signal
     - Net
     - Source
   * - ``apb_pwrite``
     - ``net810``
     - Second inverter after the ``apb_pwrite`` input (``rebuffer810``)
   * - ``!word_status`` (not the STATUS address)
     - ``_053338_``
     - OR4 of the address decode, already read by the STATUS bits of the read mux (``_098914_``)
   * - ``pready_reg && rst_n``
     - ``port_net16298``
     - NOR2 of the pready register's ``QN`` and the APB reset synchroniser's ``QN``, in front of the
       ``apb_pready`` output buffer (``_079061_``)
   * - ``!pslverr_reg``
     - ``_010984_``
     - ``QN`` of ``u_apb.pslverr_reg``. The true value (``net8145``) has M6 wiring, which the change
       must keep, so it is not used
   * - ``rst_n`` (synchronised APB reset)
     - ``_033548_``
     - Inverter on the reset synchroniser's ``QN`` (``_079006_``)
   * - ``access_start``
     - ``net9367``
     - Enable of the read data register (``rebuffer9367``), 32 loads in the read mux
   * - Read mux bit 2
     - ``_061692_``
     - AO332 in front of ``u_apb.prdata_reg[2]``: the register's next value
   * - ``apb_pclk``
     - ``clknet_leaf_6_apb_pclk``
     - The leaf nearest the cluster (its buffer 3.9 um away), below the last tree buffer and routed on
       M1 to M4

The function maps onto the cluster's cells as follows (``ERROR`` is the new register's value).

.. list-table:: Spare cells in use, cluster ``apb_0`` (centre 259.3, 108.4 um, in ``u_apb``)
   :header-rows: 1
   :widths: 20 14 38 28

   * - Cell
     - Kind
     - Function
     - Output net
   * - ``spare_apb_0_nor_0``
     - NOR2x1
     - ``!apb_pwrite && word_status`` from ``net810`` and ``_053338_``
     - ``eco2_status_read``
   * - ``spare_apb_0_aoi_0``
     - AOI21x1
     - ``!((pready && status_read) || !ERROR)``, which is ``ERROR`` kept unless a STATUS read ends
     - ``eco2_error_hold``
   * - ``spare_apb_0_inv_0``
     - INVx1
     - ``pslverr_reg`` from its ``QN``
     - ``eco2_pslverr``
   * - ``spare_apb_0_ao_0``
     - AO22x1
     - ``(pready && rst_n && pslverr) || (rst_n && hold)``, the next value
     - ``eco2_error_next``
   * - ``spare_apb_0_flop_0``
     - DFFHQNx1
     - The ``ERROR`` register, clocked from ``clknet_leaf_6_apb_pclk``. Its ``QN`` gives ``!ERROR``, which
       the AOI21 and the second NOR2 take as it is, so no inverter is needed behind it
     - ``eco2_error_n``
   * - ``spare_apb_0_nor_1``
     - NOR2x1
     - ``word_status && ERROR`` from ``_053338_`` and ``eco2_error_n``
     - ``eco2_status_error``
   * - ``spare_apb_0_ao_1``
     - AO22x1
     - ``old || (access_start && word_status && ERROR)``, both A inputs on ``_061692_``. When the access
       starts on STATUS the old value of bit 2 is 0, and otherwise the register holds
     - ``eco2_read_value_2``, into ``u_apb.prdata_reg[2]/D``

The cluster's other ten cells (2 NAND2, an INV, the BUF, the XOR2, 2 AO22 and 3 flops) stay on its
tie net, and ``ops_0`` was not needed. The synthesis of the patched RTL gives its own cells for the same logic; sign-off's
equivalence check proves the changed netlist equal to it.

Routing rounds
--------------

The first round left two short runs on M4 that release 1.3 lacks: ``net810`` ended 1 nm past the end
of ``_053289_`` on the track above (259.156 um, 105.624 um), and the deck on the clips found them as
M4.S.5. The second round, with a keep-out there, made one more at 259.297, 108.888 um. The third
round, with both keep-outs, made none, and the router's own report was empty in every round. Release
1.3 itself has 9,420 such runs on M4 and 3,186 on M5 over the die, which sign-off's deck accepts as a
class of the stock flow's routing. A first try with keep-outs over both tracks made the router report
them as shorts against the held wires beneath, so the keep-out was narrowed to a 2 nm strip on the new
wire's centre line, 30 nm clear of any old wiring.

Nets
----

The change cuts one connection (``u_apb.prdata_reg[2]/D`` leaves ``_061692_`` for ``eco2_read_value_2``),
adds seven nets, gives seven existing nets new loads, gives the clock leaf one sink, and takes 18 pins off
the cluster's tie net ``spare_apb_0_low``: 16 nets are routed again, and no other. Their layers, from
``scripts/net_layers.py`` on both DEFs:

::

   net                              release 1.3                              release 1.4
   net810                           M1 V1 M2 V2 M3 V3 M4 V4 M5               M1 V1 M2 V2 M3 V3 M4 V4 M5
   _053338_                         M1 V1 M2 V2 M3 V3 M4                     M1 V1 M2 V2 M3 V3 M4
   port_net16298                    M1 V1 M2 V2 M3                           M1 V1 M2 V2 M3 V3 M4 V4 M5
   _010984_                         M1 V1 M2 V2 M3                           M1 V1 M2 V2 M3 V3 M4
   _033548_                         M1 V1 M2 V2 M3 V3 M4                     M1 V1 M2 V2 M3 V3 M4
   _061692_                         M1 V1 M2 V2 M3                           M1 V1 M2 V2 M3 V3 M4 V4 M5
   net9367                          M1 V1 M2 V2 M3 V3 M4 V4 M5               M1 V1 M2 V2 M3 V3 M4
   clknet_leaf_6_apb_pclk           M1 V1 M2 V2 M3 V3 M4                     M1 V1 M2 V2 M3 V3 M4
   spare_apb_0_low                  M1 V1 M2 V2 M3                           M1 V1 M2 V2 M3
   eco2_status_read                 new net                                  M1 V1 M2 V2 M3
   eco2_error_hold                  new net                                  M1 V1 M2 V2 M3
   eco2_pslverr                     new net                                  M1 V1 M2 V2 M3 V3 M4
   eco2_error_next                  new net                                  M1 V1 M2 V2 M3
   eco2_error_n                     new net                                  M1 V1 M2 V2 M3
   eco2_status_error                new net                                  M1 V1 M2 V2 M3
   eco2_read_value_2                new net                                  M1 V1 M2 V2 M3 V3 M4 V4 M5
   net_layers: every net on M1 to M5 and V1 to V4 alone

No touched net had wiring on V5 or above in release 1.3, so each was routed again whole on M2 to M5 (M1
shapes are the router's pin access). The clock leaf gained the flop as its 26th sink. Routed again, it
moved the rising-edge arrival at its 25 old sinks by at most 0.9 ps and their slew by at most 0.8 ps at
either corner (``build/eco2/checks/paths_func.txt``; the table is in the run record).
