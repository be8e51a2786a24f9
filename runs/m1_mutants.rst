Mutants and coverage
====================

The sign-off command draws 30 mutants over all modules and 20 more in control logic, and the bench must catch 85% and 70% of them. The first draw on the complete bench (commit 5379ff2) passed both bars with seven survivors. Each was read against the RTL and the specification. One changed the ports and got a better test; six change nothing that the specification defines at the ports.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Why it survived
     - Answer
   * - ``hdrc_mbist.sv:209``, ``aborted`` stuck at 0 in the fail logic
     - no run ended BIST early after the self-test address had been read
     - ``test=bist`` now ends two runs early (after 300 and 9,900 cycles) and requires ``STATUS``, ``BIST_RESULT`` and ``CTRL`` unchanged; caught
   * - ``hdrc_line_store.sv:97``, line macro 2 always enabled
     - adds reads of an idle macro whose data the select never passes on
     - power only; not testable at the ports
   * - ``hdrc_out_fifo.sv:121``, ``next_pending`` set while stopped
     - the flag is read only in the marker branch, which cannot run before the core reset that clears it
     - no port effect
   * - ``hdrc_rate_ctrl.sv:140``, ``lost_before`` set after a frame's last line
     - the next line to close is line 0 of a frame, which restarts anyway and overwrites the flag
     - no port effect; restart after a lost last line is checked in ``test=overflow_frames``
   * - ``hdrc_coder_lane.sv:94``, lane 0 clock gate held open
     - every flop behind the gate is enabled by its valid bit
     - power only
   * - ``hdrc_ratio.sv:187``, bit 4 of the divider's step count flipped when idle
     - the count still reaches zero after 16 steps and is unused while idle
     - no port effect
   * - ``hdrc_regs.sv:112``, ``finished_delay`` never reset
     - its input is reset, so the first clock edge in any allowed reset clears it
     - no port effect

After the new test (commit 121adbd): 26 of 30 overall and 18 of 20 in control logic. Coverage: 98.4% of lines and 95.8% of branches over all runs. The eleven runs take 1.97 s together.

A second draw (``--seed 2``) was run once as a probe, before the last bench changes, and missed the overall bar (25 of 30). Three checks were added for what it showed (a frame whose first pixel comes with the rise of ``pix_fv``, a ``STATUS`` read in the cycle ``rst_n`` rises, a rejected ratio estimate at minimum blanking); they were confirmed on a local build of the mutated netlist, not by a sign-off run. Still missed by that draw, and listed as weaknesses of the bench:

- two mutants of the overlap-band compare in ``hdrc_ratio``, which need a case with bright pixels inside the band on optical-black lines and just above ``OVERLAP_HIGH`` in every lane (a new generated case),
- bit 11 of the band-statistics line counter, which needs a frame of more than 2,048 lines,
- ``lines_seen`` in the line store not cleared at frame start (only adds reads that restart lines never use),
- ``axi_irq`` without reset (falls within the allowed lag).

After commit 905c282 (line-above word registered, gate enables from the reset request) the default draw changed with the RTL. It catches 25 of 30 overall, one short of the bar of 26, and 18 of 20 in control logic (runs ``make test`` and r2's sign-off run). The survivors are the four of the table above without a port effect (``hdrc_line_store.sv:97``, ``hdrc_out_fifo.sv:121``, ``hdrc_rate_ctrl.sv:140``, coder lane 0's gate enable) and ``u_rx.line_index`` without its reset. The receiver clears the line index at every frame start and counts lines only within a frame, which a core reset leaves, so no port shows the missing reset. None of the five got a new test, because none changes a port under the interface's rules; the miss stands in ``signoff/pending``.

Proof time
----------

The default draw still catches 25 of 30 (83.3% against 85%), and the bar is met only when sign-off proves coder lane 0's held-open clock gate (mutant 33) equivalent within its proof's CPU limit. The four other survivors were read again against the RTL, and none changes a port under traffic that the interface allows, so no bench run can catch them. Sign-off's own proof command for each was run once by hand with a CPU limit of 900 s in place of 20 s:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Proof with 900 s
     - Reading of the RTL
   * - 29, ``hdrc_out_fifo.sv:121``
     - ``Networks are equivalent.  Time =   577.39 sec``
     - ``stopped`` is ``bist.hold``, which only a core reset clears, and that reset also clears ``next_pending``
   * - 30, ``hdrc_rate_ctrl.sv:140``
     - stopped at the CPU limit, no verdict
     - the next line whose close reads ``lost_before`` is line 0 of a frame, which restarts either way and reloads the flag
   * - 31, ``hdrc_rx.sv:52``
     - ``Networks are UNDECIDED.   Time =   625.66 sec``
     - no pixel, line end or frame end can come before a frame start, which sets the line index to 0
   * - 3, ``hdrc_line_store.sv:97``
     - not equivalent in frame 0, because the prover counts the macros' input pins as outputs
     - the extra accesses are reads of an idle macro, and the wrapper has captured the selected word one edge before such a read can change ``A_DOUT``

Sign-off's ``patience`` setting was tried as a fix and changes nothing here: with ``patience = 3`` the proof of mutant 33 still ran under ``prlimit --cpu=17``.

Mutant 33's proof
-----------------

Sign-off writes two models of mutant 33 in turn to the same file (``proofs/spread33.blif``) and runs the same PDR proof on each, under a CPU limit of 17 s. The first ties 7,250 register bits to zero that the second keeps as state (8,157 latches against 15,407). ``proofs/spread33.log`` keeps the log of the last proof that ran. In r17b, r21d and r22 the first proof finished in 9.5 to 13.2 s, and that log opens at frame 6 and ends ``Property proved.``. In r20, r20b, r21g and every run from r25c on, the log is the second's, which opens at frame 2 and is cut off, so the first proof was cut off as well. The verdict therefore depends on how long the first proof takes against the limit.

Both models were copied as sign-off wrote them, in a mutants run on commit 1195e2b (``--only design,mutants``, ``-j 4``, beside run r34's flow), and sign-off's own proof command was run again on each with a higher CPU limit:

.. list-table::
   :header-rows: 1

   * - Model
     - CPU limit
     - Result
   * - first
     - 17 s, as in sign-off
     - cut off at frame 19
   * - first
     - 60 s
     - cut off
   * - first
     - 300 s
     - ``Property proved.  Time =    61.52 sec``, invariant of 2,487 clauses at frame 46
   * - second
     - 600 s
     - cut off at frame 30, no verdict

The mutants check's help says that a mutant still undecided after about a minute is a survivor, and sign-off's help says that ``patience`` multiplies every tool's time-out. With ``patience = 5`` in a copy of the configuration, the proof still ran under ``prlimit --cpu=17`` (``patience = 3`` gave the same on an earlier version). The limit is a fault of the command and stands in ``signoff/pending`` under ``larch_hdrc:mutants:all`` with a reason that starts with ``tool:``. No test can take the place of the proof, because mutant 33 changes no output, and no own check stands in.

Receiver frame start
--------------------

With the receiver of commit 7e2599f and the ``frame_boundary`` run, the draw over all modules is the same 30 as before (25 caught, 4 proved equivalent, survivors 3, 29, 30, 31 and 33, where 31 is now ``hdrc_rx.sv:65``), and mutant 33's proof was cut off again (``make test`` at ``-j 4`` beside a flow run, 83.3%). The draw in control logic took in the receiver's new ``settled`` (mutant 93, caught by ``fullscale``) and has one new survivor, mutant 97 (``hdrc_ratio.sv:214``), which sets the divider's step count to 16 instead of leaving it at 0 when the quotient is finished. The count is read only while the divider is busy, and every divide loads it with 16 at its start, so the mutant changes no output and no bench run can catch it. The control bar passes. Four mutants runs on commit 1195e2b, on the build machine that run r34 used (one of them with ``patience = 5``), gave the same draws and verdicts.
