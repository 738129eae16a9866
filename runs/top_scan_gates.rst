ccu_top: scan outputs and partition scan inputs held in func mode
=================================================================

In the stitched netlists, each chain's last register drove the level's scan output, and the
lockup latch ahead of each partition drove that partition's scan input. The RTL ties both to 0.
On the final netlist of the top the workload run stopped at its first check of the outputs::

   BENCH FAIL: scan_out not 0 (test workload seed 1, 4375)

so sign-off measured neither power nor IR drop of the top, and equivalence found the 32 partition
scan inputs changed.

The stitch now puts an AND with scan_en behind each chain's last register, ahead of the scan output
buffer, and behind each lockup latch, ahead of the partition's scan input. In func mode, where
scan_en is 0, these nets keep the RTL's 0 and stop toggling with the chains. In shift mode they pass
the chain. The partition gets the same gates on its own scan outputs. The shift check passes through
them on the final netlists of both levels:

   scan shift check of ccu_lane passed: 8 chains, lengths 215 215 215 215 215 215 215 214

===============================  ==================  ==================
Top, final netlist               chains end ungated  gates on scan_en
===============================  ==================  ==================
AND gates added                  0                   41 at the top, 8 a partition
workload on the final netlist    stopped             ran
top power and IR drop            not measured        see the sign-off run
===============================  ==================  ==================
