Reset assertion into logic that the reset does not clear
========================================================

Every reset synchronizer cleared its two stages from the pin, so each reset
rose at the moment its pin fell, anywhere in the clock cycle. Behind the
synchronizers the registers have synchronous resets, which is safe for a
register that the reset clears: it is cleared at the next edge or the one
after. It is not safe for logic that reads the reset as data and is not
cleared by it, since one edge can then take the reset in some of those flops
and not in others. We traced every such reader in the RTL before the fix:

.. list-table::
   :header-rows: 1

   * - Reset
     - Reader that the reset does not clear
   * - ``link_rst`` (eclk)
     - engine: ``ingress_allow`` into ``ing_take``, the stage 1 register and
       ``in_flight``; ``s3_drop`` into the cycle 3 commit (lock entries,
       reservations, key-buffer marks, read commands); ``discard_busy``;
       ``egr_write`` into the egress write pointer and macro
   * - ``fifo_rst`` (eclk, engine or link)
     - ingress macros' read enable, egress macro's write enable,
       ``u_resets.fifo_release``
   * - ``engine_rst`` (eclk)
     - the four root gates' ICG enables, so a gate could open in mid-cycle
   * - ``link_fifo_rst`` (lclk)
     - egress macro's read enable
   * - ``powerup_rst``, ``control_rst_engine`` (eclk)
     - none: only the mode control's registers, which it clears
   * - ``control_rst`` (cclk)
     - none: only the control port's registers, which it clears

The clock selector takes ``erst_n`` and ``crst_n`` together into its select,
which enters each source's clock through a synchronizer, and the mode
control's outputs into the engine and the selector are registers.

Fix
---

The eclk synchronizers (engine, link, control) and the link FIFO's lclk
synchronizer now sample the pin like the release, with no clear, so every
reset in eclk and lclk rises and falls at a clock edge, two edges after the
pin (three when the first stage resolves late). The engine's ``link_rst`` is
that signal. The cclk synchronizer keeps its clear. Release timing and order
are unchanged. The RTL checks of the engine hierarchy now run only once a
reset has acted, since a run from a random start spends two edges out of
reset first.

Crossing check
--------------

The reset entry of the crossing list named the three pins alone and so took
every crossing from them. It now has one entry for the eclk and lclk
synchronizers as synchronizers, one for the cclk synchronizer as a reset,
and one for the selector's select synchronizers. We placed each RTL at
THREADS=4 (synthesis through placement, in ``build/flow-before`` and
``build/flow-check``), copied ``place.odb`` to ``final/hle.odb`` and ran
``signoff run signoff/hle.toml -D flow=DIR --only crossings``.

On the RTL before the fix:

.. code-block:: text

   FAIL  crossings    13 of 16 items passed, 76 s
           fail unlisted/full: 10 crossings with no [[crossing]] entry: crst_n (asynchronous) to u_resets.u_control_engine_sync.stage[1] (eclk), erst_n (asynchronous) to u_resets.u_engine_sync.stage[1] (eclk), erst_n (asynchronous) to u_resets.u_link_fifo_sync.stage[1] (lclk) and 2 more.
           fail unlisted/econ: 10 crossings with no [[crossing]] entry: ...
           fail synchroniser/erst_n: erst_n, lrst_n, crst_n, u_resets.u_engine_sync.stage, u_resets.u_link_sync.stage and 2 more: matches no crossing that an earlier entry has not taken

On the fixed RTL:

.. code-block:: text

   PASS  crossings    16 of 16 items passed, 94 s

.. list-table::
   :header-rows: 1

   * - RTL
     - Pins into eclk and lclk stages
     - Unlisted
     - Verdict
   * - before the fix
     - 10 in each mode, through the clears of both stages
     - 10 in full, 10 in econ
     - FAIL
   * - fixed
     - 5 in each mode, into the first stages' D
     - 0
     - PASS

The check sees a reset synchronizer's output as an eclk register, so it does
not trace the pin on into the engine. It fails the old RTL because its
eclk and lclk stages were cleared from the pins, which is the cause of the
fault, and not because of a particular reader. The same narrowed entries
with the reset scheme in place of the synchroniser scheme passed on the old
RTL.

Benches
-------

``signoff run signoff/hle.toml --only lock,design,bench -j 2`` on the fixed
RTL: lock, design and bench pass, every run BENCH PASS (10 runs), 1066.1 M
searches a second. ``tests/run_x_check.sh`` passes.

``tests/run_eclk_pulse.sh`` first failed on the fixed RTL in two ways. The RTL
checks fired at 1 and 2 ns in runs from all ones and from random starts,
before the first reset acted, which the guard above removes. Reset run seed
111 (starts 1 and 2) then showed an eclk low phase of 0.355 ns at 26212.66 ns,
where the bench enters scan test and test_mode hands eclk to tclk at once.
The old RTL fails the same way on 13 of 40 further reset seeds (300 to 339,
0.030 to 0.434 ns, at test-mode entry and exit), so the check now stops
watching when test_mode rises and starts again with the bench's next checks.
After both changes all 100 runs pass and each of the seven bad inputs fails.

With a monitor beside the bench, over its 48 link resets of 10 ns in full:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the fix
     - Fixed
   * - ``lnk_req_ready`` falls after ``lrst_n`` falls
     - 0.01 to 0.88 ns
     - 1.78 to 2.64 ns
   * - ``lnk_req_ready`` rises after ``lrst_n`` rises
     - 4.0 to 12.6 eclk cycles
     - 4.0 to 14.8 eclk cycles
   * - last take within three cycles of the fall of ``lrst_n``
     - 0.3 to 2.8 cycles before it
     - 2.0 before to 1.9 after it
   * - engine ``link_rst`` changes away from an eclk edge
     - 26 of 56
     - 0 of 56

Not run
-------

Gate-level simulation, coverage, mutants, equivalence and every layout
check past placement. The placed databases served the crossing check alone,
with no timing reports.
