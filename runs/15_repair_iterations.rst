.. ===========================================================================
.. 15_repair_iterations.rst : global-route repair with 120 iterations, stopped
.. ===========================================================================

==================================================
Run 15: Global-Route Repair Iterations (Stopped)
==================================================

``make signoff THREADS=8`` ran in an empty build folder at commit 091371d,
beside run 14 for its first 40 minutes. Besides run 14's changes it placed
the bus pins in bit order and inside the die, kept the antenna diodes in
the final netlist, and allowed the global-route setup repair 120 iterations
instead of 60. It was stopped in global routing's antenna check with run 14,
because it carried the same unbuffered ``scan_en`` (run 14, section 4).

The flow's figures are given in the next table (func mode, slow corner for
setup, both corners for hold).

========================== ================== ==================================
Stage                      Run 15             Worst endpoint
========================== ================== ==================================
After the tree, repaired   +0.163 ns          ``gen_lane[0].u_lane.imaginary_low[21]``
Global route               -0.695 ns          ``gen_lane[0].u_lane.update_q[13]``
Global route, repaired     -0.101 ns          ``u_error.tree_lin_q[34]``
Hold after global route    +0.051 ns
========================== ================== ==================================

With 120 iterations the global-route repair reached -0.101 ns, against
-0.250 ns in run 14, and the lane multiply paths left the top of the list.
Nothing after global routing ran.
