Chard-CCU functional ECO of release 1.5
========================================

Release 1.5 lets the host choose the number of histogram samples for each job. Release 1.6 holds
that change in the RTL and lays the top out anew, so this ECO no longer builds the delivered top. Its
files stay in the repository outside the build and CI, and run at commit f9987fb.

The change was made as a functional ECO on the routed top of release 1.4 (runs ``lane-34`` and ``top-77``): the new logic is
patched into that database, the rest of the layout stays as it was, and sign-off compares the result
with its start. ``ccu_lane`` keeps its RTL, netlist, layout and views.

The function is stated in the interface document (Chard-CCU interface, sections Packets and
Histogram). ``HIST_SAMPLES`` sits in bits 42 to 32 of START beat 3, 0 stands for 1,024, and a START
that asks for more than 1,024 is rejected and counted in ``REJECTED``. A host that sends 0 sees every
job cycle for cycle as in release 1.4.

Sources
-------

``rtl/`` and ``tb/`` hold the frozen design of release 1.4, so that make rebuilds its database. The
change stands in ``eco/`` as patches, which make applies to a copy under ``build/eco/src``:

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``eco/hist_samples_rtl.patch``
     - the RTL change
   * - ``eco/hist_samples_tb.patch``
     - the top testbench's jobs and checks for the new field
   * - ``eco/hist_samples_registers.txt``
     - the registers whose next state changes, and the new ones
   * - ``eco/release_1_4.sha256``
     - the hash of release 1.4's final DEF of the top

RTL change
----------

The decoder checks the field of beat 3 while it takes the beat, in the same cycle as the other START
fields. A START that fits raises ``start_valid`` as before, and one that asks for too many samples
raises ``start_oversize`` instead, which the sequencer counts in ``REJECTED`` the next cycle, as it
counts any other refused START. The sequencer's START check and every register that it enables are
therefore unchanged. The job's last sample index is kept beside the seed and compared with the
histogram's issue and count registers, where the constant 1,023 stood before.

.. list-table::
   :header-rows: 1

   * - Register
     - Unit
     - Change
   * - ``start_hist_last[9:0]``
     - decoder
     - new: ``HIST_SAMPLES - 1``, or 1,023 for 0, taken with beat 3
   * - ``start_oversize``
     - decoder
     - new: one-cycle pulse for a whole START with ``HIST_SAMPLES`` above 1,024
   * - ``start_valid``
     - decoder
     - now also needs ``HIST_SAMPLES`` of at most 1,024
   * - ``hist_last[9:0]``
     - sequencer
     - new: taken with the seed when a START is accepted, 1,023 after reset
   * - ``start_refused``
     - sequencer
     - now also set by ``start_oversize``
   * - ``sampling``, ``running``, ``done``
     - histogram
     - end at ``hist_last`` samples issued and counted, not at 1,023

Both resets clear ``start_oversize`` with ``start_valid``, so a START cut short by a core or fabric
reset is neither run nor counted, as before. The new registers take the clock of the registers beside
them: ``start_hist_last`` the gated clock of ``start_seed``, ``hist_last`` that of ``hist_seed``, and
``start_oversize`` the free-running ``clk_core`` of ``start_valid``.

The start
---------

``make`` rebuilds release 1.4 from the frozen sources into ``build/ccu_lane`` and ``build/ccu_top``.
The builds are deterministic at a fixed thread count, and ``check-eco-start`` compares the SHA-256 of
the top's final DEF with the one that the release recorded before anything is patched. The stage of
the patch runs only after that check passes.

The patch
---------

The changed RTL is synthesized with the release's script and settings into
``build/eco/ccu_top/synth/ccu_top.v``, which is also the netlist that sign-off's equivalence check
compares the final layout with. Registers keep their RTL names in both netlists.

``scripts/eco_patch.py`` takes the fan-in cone of each listed register from that netlist, back to
register outputs, ports and macro pins, which the start's database holds under the same names. It
writes the cones' gates, their nets and the new registers as Tcl data. The stage
``flow/ccu_top/eco_patch.tcl`` (``7_1_patch``) then:

1. adds the gates and nets, and the new registers as scan flops (``SDFHx1_ASAP7_75t_R``, as the top's
   other registers);
2. connects each changed register's data input to its new cone, and removes each gate that is left
   without a load, back along its inputs;
3. seeds each new cell at the mean of the pins that it connects, takes the fill out, locks every
   cell of the start and legalizes the new cells alone;
4. clocks each new register from an existing leaf of the tree. It takes the clock net of a register
   whose synthesized clock gate has the same enable, with the nearest driver, and spreads a bus over
   the gates that serve it. No tree cell is added, moved or resized;
5. joins each new register into the nearest ``clk_core`` chain, after a top register and ahead of
   another, so that no lockup latch or partition moves. The chains stay within one register of each
   other, and the stage writes the new chain list for the scan shift check;
6. takes the wires off every net whose pins changed, holds the clock and port nets, and routes
   incrementally, globally and then in detail.

The repair round of the release (``flow/ccu_top/eco.tcl``) follows on the patched database, with the
same scenes and margins. It repairs only where a margin or a limit is missed, and the kept check
compares its registers, clock trees and port nets with the patched layout.

The patch alone raised the top's own power by 0.006 mW (run ``eco-5``): its new register on the
free-running clock, its other new cells, and the coupling of its new and rerouted wires to the clock
nets that they pass. A power recovery stage (``flow/ccu_top/eco_power.tcl``, ``7_2_power``) takes that
back on the repaired database by threshold voltage alone. It swaps up to 250 cells for a twin of
higher threshold voltage: logic cells in SLVT for their RVT twin, or their LVT twin where only that
keeps the slack, and registers and latches in LVT for their RVT twin, whose clock pin draws less
internal power. Clock tree cells stay as they are, and so does every cell on a path to or from a
data port, from each input to the first registers and from the last registers to each output, so
that the port budgets of the hand-off keep the start's figures.

- The candidates are ranked by the power that a swap saves at TT under the workload. Sign-off's power
  table of ``eco-5`` gives each cell's internal and leakage power (``eco/power_tt.txt``, written by
  ``scripts/power_table.py``), and the timer's own estimate at TT gives the share of each that the
  twin saves.
- A swap stands only where every path through the cell, and every path into a swapped register, keeps
  at least 5 ps above its scene's worst setup and hold slack before the swaps, at every scene, and no
  scene's worst setup or hold slack falls by more than 0.01 ps.
- The twins share footprint and pins and differ only in their threshold-voltage layers, so no cell
  moves and no wire changes. The stage stops if its own comparison of the layout finds a moved cell
  or a changed wire, or if any scene's worst slack fell, and ``scripts/check_vt_swap.py`` then
  compares the DEFs before and after: every cell in place, every master kept or swapped for a twin,
  the clock tree and port cells unchanged, and every net's connections and wiring as before
  (``make test-vt-swap`` shows it refusing a resized cell, a swapped clock buffer and a cut wire).

The final stage fills the rows again. Fill is laid by position, so every gap that no new cell
touched gets the cells that it had.

Sign-off
--------

``signoff/ccu_top_eco.toml`` signs the ECO off with the top's locked limits. Its ``[frozen]`` table
takes the start's DEF and keeps ports, pins, pin order, outline, placement and the clock tree. The
exceptions are the gates that the patch removes and the new registers, which are sinks that the clock
tree gains.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
   * - start cells moved or removed
     - none outside the named exceptions
   * - cells added and resized
     - at most 500 together
   * - nets rerouted
     - at most 5% of the top's signal nets
   * - ``ccu_lane`` layout and views
     - those of ``lane-34``, byte for byte
   * - workload cycles at ``HIST_SAMPLES`` 0
     - 25,441, labels and counters unchanged

Every other figure of release 1.4 must hold: setup and hold slack at SS and FF, at sign-off and flat,
at or above 0 and none more than 10 ps below release 1.4, the latest ``clk_core`` sink at most 585 ps
at SS, skew at most 100 ps, IR drop, DRC and LVS, the scan shift check through every chain, SLVT at
most 32% and the top's own power at most 29.08 mW. Flat hold at FF (+3.7 ps) and the top's own power
(29.02 mW) must not fall.
