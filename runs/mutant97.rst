Mutant 97: why run 10 counted it as a survivor
==============================================

Mutant 97 is one of the 20 control mutants that sign-off draws from the RTL. It mutates the register that carries a free-bit clear's slot number from ``migrate_in`` to ``slot_map``, and sign-off's ``mutants.csv`` gives it as::

    97,control,survived,,"rtl/migrate_in.sv:312: 'state == STATE_CLAIM' stuck at 1 as the condition of 'free_clear_slot <= slot;', in the logic of u_migrate_in.free_clear_slot"

Line 311 holds the condition and line 312 the assignment. With the mutation, ``free_clear_slot`` takes ``slot`` in every cycle instead of only in the CLAIM state. This record is not a build. It finds why sign-off counted the mutant as a survivor in run 10 and set it aside in run 11, and whether the mutant can be told apart from the design at the block's ports.

What sign-off reported
----------------------

Run 10 signed off its layouts three times: inside ``make signoff`` (failed on ``clocks`` before the ECO's port-register step), then ``signoff run signoff/pamplonita.toml -j 7 --record`` at commit e52afa3, then the release run. Only the second of these counted mutant 97 as a survivor::

    PASS  mutants      2 of 2 items passed, 820 s
            note: survivor 97 (control): rtl/migrate_in.sv:312: 'state == STATE_CLAIM' stuck at 1 as the condition of 'free_clear_slot <= slot;', in the logic of u_migrate_in.free_clear_slot

Its control item read ``95 % (at least 70), 19 of 20 caught (0 others proved equivalent)``. The first and the release sign-off of run 10, the CI run of that evening and run 11 all set the mutant aside and drew mutant 110 in its place, which the ``collisions`` run catches::

    PASS  mutants      2 of 2 items passed, 809 s
            note: control: set aside by rule, without proof, and redrawn: 97. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode

There the control item read ``100 % (at least 70), 20 of 20 caught (0 others proved equivalent, 1 set aside)``. Both figures are above the bar of 70%.

Cause
-----

No bench run catches mutant 97, so sign-off tries to show that the difference dies before any output. It builds a model of the design in which every signal has a shadow that is high while the mutant's value may differ, and asks ABC's ``pdr`` whether an output's shadow can ever rise. The query is repeated with the registers near the mutated line and with all of them, and each query runs under a processor-time limit that the command line shows::

    prlimit --cpu=19 --core=0 yosys-abc -c 'read_blif spread97.blif; strash; scleanup; &get; &lcorr; &scl; &put; pdr'

In the second sign-off of run 10 the last query ended without a verdict. Its whole log is::

    ======== ABC command line "read_blif spread97.blif; strash; scleanup; &get; &lcorr; &scl; &put; pdr"
      7 : 0 149 11 8 4 7 177 705                                             15   873      7.11 sec

There is no ``Property proved`` and no failed output, so the query counts as undecided. Sign-off then fell back on its equivalence proof of the whole design, which stopped at its frame limit::

    No output failed in 7 frames.  Time =     0.05 sec
    Reached limit on the number of timeframes (8).

Neither proof came to an end, so the mutant was a survivor. It was not a wall-clock time-out, since the limit is on processor time, and the kernel log holds no process killed for memory. In run 11 the same kind of query proved that the difference dies, under sign-off's assumptions that a macro with a kit RAM's pins behaves as a RAM and that scan stays off::

    Invariant F[4] : 19 clauses with 0 flops (out of 1809) (cex = 0, ave = 11.23)
    Verification of invariant with 19 clauses was successful.  Time =     0.00 sec
    Property proved.  Time =     0.14 sec

The query without those assumptions then ended without a verdict (its last line is ``36 : ... 84  1284     12.34 sec``), so the mutant was set aside by rule and not proved equivalent. Sign-off has never proved mutant 97 equivalent.

Each query overwrites the same log, so only the last one of each sign-off run is kept. The file times fill in the rest. In the second sign-off of run 10, the bench runs of mutant 97 ended at 19:19:42.5, the last query started at 19:20:01.9 and the whole-design proof at 19:20:21.0. That is two queries of about 19 s each, both ending at the limit. In run 11 the query that proved started 40 s after the bench runs, and in run 10's release sign-off 36 s after, which leaves room for one query that answered and one that ran to the limit. So the first query answers in the good runs only just inside 19 s of processor time. During the second sign-off of run 10 the machine also ran CI's flow through placement (``make ci-place NUM_CORES=8``) next to sign-off's 7 jobs, and we take it that the first query did not finish within the limit. Which query ran when is inferred from the file times, because the logs of the earlier queries are gone.

Equivalence
-----------

The mutant cannot be told apart from the design at the block's ports. ``free_clear`` is registered from ``state == STATE_CLAIM && port_available``, so in every cycle in which it is high the previous cycle was CLAIM, and the design and the mutant both loaded ``free_clear_slot`` from the same ``slot`` in that cycle. ``slot`` is ``{index, bank}``, which change only in FIND and CHOOSE. The top level connects ``free_clear_slot`` only to ``slot_map``, which registers it and uses the registered copy only together with the registered ``free_clear`` (``free_take``, ``even_down`` and ``odd_down``). The extra loads in other states are never read.

We checked this with a miter of ``migrate_in`` and ``slot_map``, once as committed and once with the condition on line 311 forced true, read from the RTL with yosys-slang. Every input of the pair is free, and the miter compares all of ``slot_map``'s outputs and every output of ``migrate_in`` other than ``free_clear_slot``. Since the rest of the block is the same in both and sees only these outputs, equal outputs here mean equal ports. Both copies start from zeros, as sign-off's own proofs do, and the four entry clock gates are modelled as clock enables (the ICG's function, CLK and the latched ENA or SE). ABC proved it after ``&scorr`` (5,383 registers, 3,844 after) in 30 s of its 20-minute limit::

    Invariant F[11] : 2038 clauses with 0 flops (out of 3844) (cex = 0, ave = 2.81)
    Verification of invariant with 2038 clauses was successful.  Time =     0.07 sec
    Property proved.  Time =    29.40 sec

As a control, the same miter with the load moved from CLAIM to WRITE failed in frame 11 (``bmc3``), so it does see a stale slot number.

.. list-table::
   :header-rows: 1

   * - Mutant 97
     - Run 10, second sign-off
     - Run 10, release sign-off
     - Run 11
   * - query with assumptions
     - no verdict, two queries at the 19 s limit
     - proved (0.09 s in ``pdr``)
     - proved (0.14 s in ``pdr``)
   * - query without assumptions
     - not run
     - no verdict
     - no verdict
   * - whole-design proof
     - frame limit (8)
     - not run
     - not run
   * - verdict
     - survived
     - set aside
     - set aside
   * - ``control_mutants_percent``
     - 95 (19 of 20)
     - 100 (20 of 20)
     - 100 (20 of 20)

Nothing in the design, the testbench or the mutant set changes. Whether sign-off counts mutant 97 as a survivor depends on the processor time that its first query gets, so a later run can read 95% again. The proof above was made once from copies of the two modules outside the repository, and it is now kept as a script (below).

Proof script
------------

``formal/mutant97/prove`` repeats the miter from the RTL as committed. It is run from the project's root, outside CI, by::

    make mutant97             # the proof
    make mutant97-selftest    # a mutant that changes the ports, which must fail

CI runs only the default target of ``formal/Makefile``, which does not include it. The script writes two copies of ``migrate_in`` into ``build/mutant97/``, the design and the mutant, and the mutant differs only in line 311, where sed turns ``if (state == STATE_CLAIM) begin`` into ``if (1'b1) begin``. Both copies are paired with ``slot_map`` as in ``pamplonita`` (``formal/mutant97/pair.sv``), and SymbiYosys proves that the two pairs give the same value on every output in every cycle. ``free_clear_slot`` is the only signal between the two modules that the pair keeps inside, because the top level connects it to ``slot_map`` alone. The script stops with a FAIL if line 311 and 312 are no longer the CLAIM condition and the load, or if the entry gates' enable in the RTL has changed. Its last line starts with ``PASS mutant97`` or ``FAIL mutant97``, and a time-out (300 s), an undecided proof, a missing tool or a crash is a FAIL.

The proof assumes the following:

* Every register of both copies starts at zero, so that they agree before the first clock. Reset is an input like the others and can be asserted in any cycle, so every state that the pair reaches from that start, through any number of resets, is covered. A start from arbitrary states that agree is not.
* Every input of the pair is free in every cycle. ``reset``, ``scan_en`` and the clock are shared by the two modules, as at the top level. Nothing constrains the requests that the kick lanes, ``migrate_out`` and the force pipelines send to ``slot_map``, the handshakes or the flits on the link, so the pair sees more than the rest of the block can give it.
* The four entry clock gates of the receive buffer become clock enables with the ICG's function (ENA or SE at the rising edge), because the proof has one clock.
* The RTL is read with yosys-slang. The scan netlist is not checked.

ABC runs ``&scorr`` (5,414 registers in the miter, 3,847 after) and then ``pdr``, which finds an inductive invariant, so the proof has no depth limit. In the self-test the load is moved from CLAIM to WRITE, one cycle late, so ``slot_map`` clears the slot of the previous arrival, and the self-test passes only when the proof fails with a counterexample.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
     - Time
   * - ``make mutant97``
     - ``Property proved`` (58 s in ``pdr``), ``PASS mutant97 prove``
     - 79 s
   * - ``make mutant97-selftest``
     - counterexample at step 22, ``PASS mutant97 selftest``
     - 76 s

The table gives the last run of each, one after the other, at one thread each. The proof took 65 to 79 s in four runs. The counterexample of ``pdr`` is not the shortest, and its length changes from run to run (steps 14, 11 and 22 in three runs of the self-test).
