Layouts 1 to 4: scan chains and clock trees
============================================

These runs carried the netlist of commit ``2834daf`` (and from layout 4 the
reset synchronizers of ``5a1ef96``) from placement through scan stitching,
clock tree synthesis and global routing. Each found one fault of the new
stages, and its fix went into the next run. Clock figures come from
``make clock-report`` with ``PARASITICS=estimate`` on the clock tree
database, so they rest on placement parasitics, not on extracted wires.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - what the run showed
   * - 1
     - first stitch and tree
     - ``buffer_ports`` chose ``sky130_fd_sc_hd__clkdlybuf4s15_1`` for all
       221 port buffers. The tree builder stopped with CTS-0118 (no layout
       for the dummy load cell ``sky130_fd_sc_hd__bufinv_16``).
   * - 2
     - ``buf_4`` named for the ports, dummy loads off
     - ``clk_core`` reached 23 separate trees: placement's
       ``repair_timing`` had cloned the core clock mux 23 times, and
       ``repair_design`` had buffered the clock nets. Four SRAM clock pins
       were joined to register leaves 650 to 786 um away.
   * - 3
     - gate cloning off, clock-net buffers removed before the build, a
       leaf buffer of its own beside each SRAM clock pin
     - ``clk_core`` insertion 7.47 ns and skew 1.83 ns at the slow corner.
       The clock port drove 1.4 mm of wire (0.88 ns) to a ``mux2_2`` that
       the channel clearing had moved into the die (1.79 ns). Global route
       had no overflow, and its repair took ``clk_core`` from -0.600 ns
       (382 endpoints) to -0.012 ns. The scan simulation found chains 0
       to 2 corrupted: each lane enable flop in a chain cleared the lane's
       reset synchronizer stages while shifting.
   * - 4
     - clock muxes resized to ``mux2_8`` and gates to ``sdlclkp_4``,
       muxes left out of the channel clearing, reset synchronizer stages
       on ``rst_n`` in scan
     - ``clk_core`` insertion 6.26 ns and skew 1.83 ns at the slow corner,
       every ``rxclk`` 2.35 to 2.92 ns with at most 0.15 ns of skew.
       A trial from the same placement with tree buffers 250 um apart and
       the mux taken back to its pin with a buffered trunk gave 8.33 ns and
       3.00 ns, and was dropped.

Lines from the tree builder and the report in run 2::

    [INFO CTS-0010]  Clock net "net11674" has 1915 sinks.
    net11674 driver clone11752 sky130_fd_sc_hd__mux2_8

and in run 3, on the path to ``u_merger.data_first[0]``::

         1    0.302    1.292    0.994    0.994 ^ clk_core (in)
         2    0.180    1.435    1.794    2.788 ^ u_core_clock_mux.u_mux/X (sky130_fd_sc_hd__mux2_2)

The core tree keeps about eight levels of ``clkbuf_16`` between the mux
and the registers, at 0.36 to 0.49 ns each at the slow corner, and one
level in the east band drives 0.5 pF (a 1.24 ns leaf). The specification's
3.5 ns insertion and 0.6 ns skew for ``clk_core`` are not reached by these
runs. The figures of the routed database are in the sign-off record.
