Clock trees 22 to 29: a tree balanced on its own layout
======================================================

Release 1.1's core tree met its limits at ss with 0.058 ns of insertion and
0.10 ns of skew to spare, because its balance was judged on placement
estimates with offsets measured on earlier layouts (run record Clock trees
1 to 21). The sorted synthesis's netlist (44,832 cells, sign-off run 4)
built the same scripts into a tree of 3.562 ns and 0.712 ns. This record
covers the trees that replaced it. Each was built by the tree stage on the
stitched placement of sign-off run 3 (the 45,078-cell netlist, "A" below)
or of sign-off run 4 (the sorted 44,832-cell netlist, "B"), with 8 threads,
and judged at global route first.

Causes in release 1.1's tree
----------------------------

The clock level report of release 1.1 (sign-off extraction, ss) and its
latest path read:

.. code-block:: text

     2    0.155    0.411    0.585    0.622 ^ u_core_clock_mux.u_mux/X (sky130_fd_sc_hd__mux2_8)
     3    0.431    0.477    0.533    1.155 v clkinv_core_root/Y (sky130_fd_sc_hd__clkinv_16)
     8    0.367    0.386    0.601    1.756 ^ clkinv_core_trunk_1_3/Y (sky130_fd_sc_hd__clkinv_16)
     5    0.128    0.183    0.323    2.079 v clkinv_core_trunk_0_4/Y (sky130_fd_sc_hd__clkinv_16)
     1    0.020    0.067    0.330    2.409 v clkbuf_pad_clkinv_core_tap_18_011332/X (sky130_fd_sc_hd__clkbuf_8)
     3    0.112    0.194    0.192    2.601 ^ clkinv_core_tap_18/Y (sky130_fd_sc_hd__clkinv_8)
     1    0.007    0.054    0.280    2.881 ^ clkbuf_pad_clkbuf_core_leaf_12_9_1_011575/X (sky130_fd_sc_hd__clkbuf_8)
     1    0.010    0.062    0.216    3.097 ^ clkbuf_pad_clkbuf_core_leaf_12_9_2_011746/X (sky130_fd_sc_hd__clkbuf_8)
    26    0.109    0.189    0.334    3.431 ^ clkbuf_core_leaf_12_9/X (sky130_fd_sc_hd__clkbuf_16)

The mux drove the root and the east root, and each root drove three
branches on one net, so the levels above the trunk switched with 0.4 to
0.5 ns of slew and took 0.5 to 0.6 ns each. The latest register had three
delay buffers (0.83 ns) because its leaf had been judged early on the
estimates. The latest tree without delay buffers was the east band's,
about 3.3 ns. On release 1.1's layout the global routes' estimates followed
the extracted leaves with a spread (standard deviation) of 0.078 ns, and
the SRAM leaves came out 0.2 ns earlier than the register leaves against
the estimates.

Trees at global route
---------------------

Figures are the late arrival at the core tree's sinks at ss on the global
routes' estimates, before and after the global route stage's own balance
where it had one. The clock report on release 1.1's and sign-off run 4's
global routes read 2.954 to 3.496 ns (A) and 2.921 to 3.423 ns (B).

.. list-table::
   :header-rows: 1

   * - tree
     - change
     - A (ns)
     - B (ns)
     - what the run showed
   * - 22
     - five root inverters beside the mux, two branches each; upper trunk
       fanouts 4 and 3, nets to 1,000 and 1,500 um
     - 2.960 to 3.418
     - 2.853 to 3.370
     - the mux took 0.72 ns on its 0.226 pF of root inputs, so the roots
       gained nothing; latest in the east band
   * - 23
     - a pair of ``clkinv_16`` for each ``clkbuf_16`` repeater; balance on
       the global routes
     - 2.948 to 3.419, balanced 3.263 to 3.494
     - 2.911 to 3.390, balanced 3.232 to 3.456
     - the pair took 0.80 ns against 0.73 ns for the buffer; the balance
       cut the skew to 0.23 ns
   * - 24
     - pin at the middle of the south edge
     - 3.075 to 3.559
     - 3.393 to 3.861
     - the lane band's gated lanes became the latest, 0.4 ns later; the pin
       stayed below the lane band
   * - 25
     - seven roots, evenly grouped
     - not routed
     - not routed
     - latest leaf 3.19 ns on placement estimates against 2.95 ns for tree
       23
   * - 26
     - the mux drives one root inverter, which drives a ``clkbuf_16`` for
       each branch
     - 2.713 to 3.338, balanced 3.153 to 3.412
     - 2.681 to 3.199, balanced 3.010 to 3.237
     - mux 0.41 ns; the balance added 729 (A) and 561 (B) delay buffers,
       one chain per leaf
   * - 27
     - delay buffers shared by a tap's leaves placed ahead of the tap
     - 2.825 to 3.473
     - 2.755 to 3.368
     - tap chains fixed in the target pulled it later
   * - 28
     - tap chains taken into the target
     - 2.795 to 3.489, balanced 3.248 to 3.537
     - 2.742 to 3.359, balanced 3.001 to 3.305
     - 205 (A) and 200 (B) delay buffers from the tree stage, 142 and 114
       added and 40 and 78 taken out at global route
   * - 29
     - each delay buffer counted by its own delay, tap chains rounded down
     - 2.787 to 3.468
     - 2.726 to 3.405, balanced 2.980 to 3.369
     - the rounds took out and put back buffers without converging; not
       kept

The pin stayed where it was. The registers' centroid is at x = 767 um,
195 um east of the pin, and the middle of the south edge shortened the path
to the east band and the far SRAM clock pins by about 0.8 mm but lengthened
the path to the lane band, where 95% of the sinks stand (tree 24).

Tree 26 on the routed layout
----------------------------

Tree 26 on netlist B was carried through detailed routing, the ECO stage
with its clock round, fill and GDS, and ``signoff run --only timing,clocks``
passed all 8 checks (setup +0.080 ns, hold +0.053 ns). On the detailed
routes' extraction, before the ECO's clock round, the sinks spread from
2.726 to 3.254 ns (0.528 ns), against 3.010 to 3.237 ns on the global
routes' estimates: the estimates read the long trunk nets, which carry the
spaced rule, up to 0.36 ns slow. The ECO's clock round found the target at
2.941 ns on the extracted wires, took out 294 delay buffers and put in 8,
and routed with no marker. On sign-off's extraction the tree then read
3.047 ns and 0.279 ns at ss, and 1.165 ns and 0.121 ns at ff.

The flow kept tree 28, whose balance rounds share delay buffers at the
taps, with the ECO's clock round on the extracted wires after them.
Sign-off run 6 and the netlist check give its figures on the routed layout
(run record Release 1.2).

Not done
--------

No tree was routed with the upper trunk fanouts of release 1.1 and the new
top, so the share of each change in the gain is not measured. The global
routes' estimates are biased against the spaced trunk nets and were not
corrected; the ECO's clock round absorbs the error instead.
