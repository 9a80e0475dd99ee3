Release 1.2: one netlist from every checkout, and a core tree balanced on its own layout
=======================================================================================

Release 1.1 passed sign-off on the 45,078-cell netlist, which its
synthesis gave in 5 of 7 serial runs. Release 1.2 makes the synthesis
repeat and balances the core clock tree on each layout's own wires, so
that its sign-off no longer depends on which netlist a checkout gets.
This record gives the changes, the runs that closed them and what stayed
open.

Changes
-------

.. list-table::
   :header-rows: 1

   * - change
     - commits
     - what it gained
   * - synthesis sorts the design after each ``splitnets``
     - ``a698bc3``
     - 44,832 cells with sha256 ``69c91942...2a35`` in every run, in
       every folder and checkout tried
   * - ``make synth-repeat`` in ``make test``
     - ``7428271``
     - two syntheses from empty folders must give one checksum; the
       failing case, a script whose object order follows its folder, gave
       44,900 and 44,896 cells and failed
   * - core tree: one root beside the mux, one ``clkbuf_16`` for each
       branch, no group over its fanout by more than one node, no SRAM
       offset
     - ``d4ab162``
     - mux 0.41 ns at ss against 0.62 ns (run record Clock trees 22 to 29)
   * - the leaves balanced by one procedure in two rounds at the tree stage,
       two at global route and one in a first ECO round on the extracted
       wires; delay buffers shared by a tap's leaves stand ahead of it
     - ``d4ab162``, ``bd06e82``, ``4828845``
     - the balance takes its target from the slowest branch on each
       layout's own wires
   * - double spacing on met3 and met4 for the trunk, the branch drivers
       and repeaters, and the lane tree roots
     - ``d4ab162``
     - routed and kept to the final layout, with no marker
   * - a buffer beside every SRAM data, address and control input, and the
       SRAM input slew report held to 0.3 ns
     - ``86c18b7``
     - see the table below
   * - one antenna repair iteration a round on the detailed routes
     - ``73c06c7``
     - the sorted netlist's layout of ``bd06e82`` stopped in its first
       antenna round with GRT-0232 (routing congestion too high), in the
       working build and in a clean checkout alike

The trunk's rule is double spacing at default width on met3 and met4 only.
A router session that read a routed database again, as the ECO stage does,
marked the tree builder's own rule at the cells' pins on li1 to met2 (248
markers on release 1.1's routed database, within 1.5 um of the pins) and a
met3 wire of twice the width where it jogged between tracks 0.68 um apart
(314 markers), and its repair of those markers left the wide trunk open.
The rule of this release read back with no marker, and the ECO keeps it.

OpenSTA's ``set_max_transition`` takes no pins (STA-0100), so the SRAM
input limit of 0.3 ns cannot stand in the constraints. Sign-off holds those
pins to the constraints' 1.5 ns, and the SRAM input slew report, one of the
project checks of ``make signoff``, fails above 0.3 ns.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what was run
     - result
   * - release run 2
     - a clean checkout of ``73c06c7`` in a folder beside the working
       checkout, ``make signoff`` with 8 threads; moved to ``9af1090``
       before the ECO stage (the first ECO clock round failed its placement
       check on the other netlist, see below) and to ``4c620bf`` before the
       final stage, where the first sign-off of ``9af1090`` had failed the
       grid check on the supplies of the SRAM input buffers; make reran the
       stages after each move by input hash
     - SIGNOFF PASS, 29 passed; every project check passed
   * - release run 2, ``--release``
     - ``signoff run signoff/elc_top.toml --release`` on the same build
     - SIGNOFF PASS, 30 passed (the record check against ``runs/signoff.csv``
       among them); frozen, rebuilt, levels and faults not applicable. Run on
       commit ``f4c0ef3``, which adds the records and the SRAM pins' reason
       to ``4c620bf``
   * - working build
     - ``make signoff`` in the working checkout on the same commits
     - synthesis, global route, detailed route and the ECO clock round's
       databases byte for byte equal to release run 2's (sha256 of
       ``synth.v``, ``9_groute_shift.odb``, ``10_route.odb`` and
       ``eco/10_balance.odb``), and so were its final DEF and final netlist
       (sha256 ``7f39dfdd...`` and ``7dfc6d44...``); its own sign-off run
       was stopped once the checksums were compared
   * - netlist check
     - sign-off run 3's stitched placement (45,078 cells) through the tree,
       global route, detailed route and ECO stages of the same scripts
     - the ECO clock round's final placement check failed (DPL-0011), see
       below
   * - CI
     - ``.ci/run`` on a clean clone of ``bd06e82`` with ``CI=true`` and an
       empty ``HOME``
     - passed in 2,497 s, with the synthesis repeat check and its failing
       case; on a clean clone of ``ed606bd`` it passed again in 1,718 s

Figures of release run 2 at ss, on sign-off's extraction, against release
1.1's (sign-off run 5) and the sorted netlist's layout with release 1.1's
tree (sign-off run 4):

.. list-table::
   :header-rows: 1

   * - figure
     - sign-off run 4
     - release 1.1
     - release 1.2
   * - ``clk_core`` insertion, skew at ss
     - 3.562 ns, 0.712 ns
     - 3.442 ns, 0.500 ns
     - 2.954 ns, 0.271 ns
   * - ``clk_core`` insertion, skew at ff
     - not read
     - 1.298 ns, 0.173 ns
     - 1.134 ns, 0.120 ns
   * - ``rxclk`` insertion, skew at ss
     - not read
     - 2.514 ns, 0.095 ns
     - 2.572 ns, 0.108 ns
   * - core tree delay buffers
     - 447
     - 489
     - 154
   * - setup at ss
     - +0.085 ns
     - +0.054 ns
     - +0.149 ns
   * - uplink output hold at ff
     - not read
     - +0.051 ns
     - +0.242 ns
   * - worst SRAM input slew at ss
     - not read
     - 1.434 ns
     - 0.197 ns

Levels of the core tree at ss on sign-off's extraction (clock level
report; minimum, mean and maximum arrival at each level's outputs, in ns):

.. list-table::
   :header-rows: 1

   * - level
     - release 1.1
     - release 1.2
   * - mux
     - 0.622
     - 0.407
   * - root (release 1.1: root and east root)
     - 1.285 and 1.202
     - 0.873
   * - branch drivers
     - none
     - 1.231, 1.360, 1.442
   * - repeaters
     - 1.907 to 1.927
     - 1.890 to 2.039
   * - upper trunk
     - 1.411, 1.763, 2.034
     - 1.128, 1.491, 1.925
   * - lower trunk
     - 1.737, 2.174, 2.518
     - 1.615, 2.042, 2.579
   * - lane gates
     - 2.160, 2.370, 2.458
     - 1.447, 1.643, 1.741
   * - taps
     - 2.344, 2.635, 2.861
     - 2.260, 2.409, 2.661
   * - leaves
     - 2.942, 3.282, 3.431
     - 2.683, 2.802, 2.924
   * - gated leaves
     - 3.113, 3.207, 3.362
     - 2.722, 2.864, 2.954
   * - SRAM leaves
     - 3.081, 3.268, 3.412
     - 2.720, 2.782, 2.874

The ECO clock round on release run 2's routed layout read the sinks at
2.686 to 3.324 ns (0.639 ns) on the extracted wires, found its target at
2.853 ns, added 15 delay buffers and took out 97, and routed with no marker.

The netlist check
-----------------

On sign-off run 3's stitched placement the same scripts built the tree and
balanced it at global route to 3.248 to 3.537 ns on the estimates. The ECO
clock round read the extracted sinks at 2.795 to 3.507 ns, found its target
at 3.044 ns, added 22 delay buffers and took out 123, and routed them with
no marker, but its final placement check failed:

.. code-block:: text

    [WARNING DPL-0011] Padding check failed (1).
     g_lane\[9\].u_lane.u_core_reset_sync.stage1_q_10560
    [ERROR DPL-0033] detailed placement checks failed.

The cell is a tie cell, and the only change near it in that session is an
antenna diode of the round's antenna repair, which runs with every other
cell locked. Two changes were tried on that database: the tie cells'
padding set before the round's first detailed placement (commit
``9af1090``, kept, since it changes nothing on release run 2's layout), and
a second legalization of the round's diodes (commit ``6eca780``, reverted,
because release run 2's repair round ran an antenna round and the change
would have altered the released layout). Both left the same failure, so the
cause is not found. The first run of that check, before ``4828845``, had
also shown why antenna diodes must not count as a tap's loads: its clock
round found its target at 3.486 ns.

With the flow of ``86c18b7`` (tree 26, one chain of delay buffers per leaf)
the same netlist closed, on a layout of its own: 3.099 ns and 0.250 ns at
ss, and ``signoff --only timing,clocks`` passed with setup +0.019 ns and
hold +0.052 ns (run record Clock trees 22 to 29).

Not run
-------

- The 45,078-cell netlist's layout was not carried through the final stage
  and a full sign-off with the release scripts.
- No run measured how much of the insertion gain comes from the new top of
  the tree and how much from the ECO clock round.
