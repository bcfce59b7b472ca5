First runs of the reset, scan and flat timing scripts
=====================================================

We ran the project's own checks on the RTL and on the placed databases that
exist, to prove the scripts before the routed databases come. Nothing here is a
sign-off figure: the top has no clock tree, no routed level has a SPEF, and the
top's scan chains are not stitched.

Four-state reset check
----------------------

``make reset-check`` on the RTL of commit 872431e. Icarus cannot read the RTL
itself: it rejects variable selects into multi-dimensional packed arrays
(``swb_band``, first at ``loaded_next[s][p]``), the named struct pattern in
``swb_part_lane`` (``'{sum: ..., carry: ...}``) and concurrent assertions. The
script therefore converts the RTL with Yosys ``read_slang`` and
``write_verilog`` into a word-level netlist and simulates that with the kit's
clock gate and RAM models. X then behaves as in gates rather than as in the
RTL: an unknown multiplexer select gives an unknown result where the RTL takes
the else branch, and a register with an unknown enable keeps its value.

::

   PASS  reset_x: 232 control output bits known from edge 2 of each reset to 100 core
   cycles after release (115 core and 51 fabric samples, resets held for 17 core and
   8 fabric edges, released at 18.613 ns)

Both resets are low from power-on and rise together after eight fabric edges,
which also covers eight core edges. The checked ports are ``fig_tready``,
``rd_req_ready``, ``rd_rec_valid``, ``rd_rec_last``, ``rd_rec_empty``,
``scan_out``, ``ahb_hreadyout``, ``ahb_hresp`` and ``ahb_irq``. The beat
payload ``rd_rec_data`` and the read data ``ahb_hrdata`` are read only with
their qualifiers, and are not checked. With the reset of ``ahb_irq`` taken out
of a copy of ``swb_regs``, the check failed at the first sample after the
second fabric edge (``ahb_irq x`` at 4.663 ns).

Scan shift
----------

The chains are traced in the database from each ``scan_in`` through buffers,
inverters, scan flops and, at the top, the partition's own chains, to the
matching ``scan_out``. The netlist written from the same database is then
shifted in Icarus with ``scan_en`` and ``test_mode`` high, a separate
pseudo-random sequence on every chain. Each output must stay unknown until
edge N of a chain of N flops, and then follow its input N edges late,
inverted once per flop and inverter. Flops get 20 ps of clock-to-output delay
in the run-time copy of the models, because with zero-delay cells a flop behind
a gate or more tree buffers took the new value in the same edge.

======================  ======  ======  =======  =============  ======
Database                Chains  Flops   Longest  Shift          Time
======================  ======  ======  =======  =============  ======
part-place-1            16      9,893   619      pass           2 min
part-place-2            24      9,662   403      pass           1.5 min
part-route-1, tree      24      9,339   390      pass           1.7 min
top-place-2             192     77,296  403      pass           14 min
======================  ======  ======  =======  =============  ======

part-place-1 still fails the chain limit of 500 flops, which the script also
judges. In top-place-2 the 192 partition chains shift through all eight copies
of part-place-2, while chains 192 to 213 end at their ``scan_in`` ports and the
9,066 top flops have no scan, so ``make scan-top`` fails there as it should.
Two broken copies of the part-place-2 netlist failed: with one scan input tied
low, chain 17 showed known data from edge 233 and 217 edges wrong; with the
scan inputs of two flops swapped, chains 1 and 22 failed.

Flat timing
-----------

The flat timing script reads the top netlist of top-place-2 and the partition
netlist of part-route-1 at its tree stage (RTL of 99e6f28, same ports) as
the module of all eight copies, with SPEFs written by ``estimate_parasitics
-placement`` from each database. These parasitics are estimates, and the
partition's RTL is not the current one. Each corner took about seven minutes
at 365,000 instances and three threads.

::

   PASS  flat parasitics (slow): 4293 drivers without parasitics, 0 of them with loads
   FAIL  flat setup (slow, func, SPEF parasitics): worst slack -11724.4 ps
   FAIL  flat skew (slow, SPEF parasitics): 12150.7 ps, limit 100 ps, over 83569 core_clk registers
   FAIL  flat hold (fast, func, SPEF parasitics): worst slack -7540.1 ps
   FAIL  flat skew (fast, SPEF parasitics): 8034.3 ps, limit 100 ps

The top has no tree, so each root gate drives its registers unbuffered and the
top's own registers reach 12.9 ns of latency at SS. Inside each copy the tree
holds the spread to about 85 ps (3,402 to 3,487 ps in ``u_part_0``), but the
copies sit 3.3 to 7.9 ns apart behind the top's unbuffered gate outputs. The
drivers without parasitics are unused inputs and the tree's dummy loads. With
the second half of the partition SPEF cut away, the parasitics line failed at
both corners (211,280 loaded drivers without parasitics, 1,394 partly
annotated).

The same netlists without any SPEF (``--no-parasitics``) gave -3,189 ps of
setup, -1,313 ps of hold and 2,501 ps of skew at SS. Nothing here says
anything about the routed design, which is still to be timed.

Not run
-------

* The final databases, which do not exist yet.
* Shift-mode flat timing (the script takes ``--mode shift``).
* The reset check on a netlist, which sign-off's gate-level runs cover.
