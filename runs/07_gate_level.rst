Gate-level simulation of the synthesized netlist
================================================

``signoff run --only size,gatesim`` on the synthesized netlist of r5 (RTL of commit 8d926e4, build
folder linked as the configuration's ``build/portlandite``). Every run of the testbench passed on the
netlist from three random starts and from all ones:

::

   PASS  size         2 of 2 items passed, 50 s
   synth/test=workload    passes from seed1, seed2, seed3, ones
   synth/test=smoothing   passes from seed1, seed2, seed3, ones
   ... (all ten runs alike)
   error final/build: files.odb: there is no file .../6_final.odb

The synthesized netlist holds 172,610 cells with the ABC buffers (the figure ``synth_cells``), inside
the size bar. The netlist half of the check could not run, because there is no routed database yet, so
gatesim stays failed. Before the estimator's per-cell writes were rewritten with constant slices
(commit 1b6dcaf), four runs failed on the RTL as Yosys reads it; this run shows that the netlist now
behaves as the RTL does in Verilator.
