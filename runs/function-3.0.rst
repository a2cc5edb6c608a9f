======================================================
Function of the low-power RTL against release 2.2
======================================================

Release 3.0 keeps the function of release 2.2 (*Twinberry-EDU architecture*,
section Low-power spin (release 3.0)), and every RTL change of the spin only
stops registers from loading when nothing reads what they load. Four modules
change: the skid buffer (both data registers behind clock gates), the event
queue (its output data behind a gate that opens on a pop), the event ingress
(the alignment data behind a gate, and one gated copy of the looked-up entry
for each queue in place of the shared register) and the bank pipeline
(operand and forwarding registers with enables, and the new flag
``written_1_loaded``). The drain merger, the update crossbar and ``edu_top``
only pass ``scan_en`` down to the skid buffers.

We checked this twice. A formal proof shows each changed module equal to
release 2.2's module at every output, in every cycle from reset, for all
inputs. Then 52 hand mutants of the new enables went through release 3.0's
testbench, and every one that no run caught went back to the proofs. The
RTL is that of the head after the three power commits (aa149ec, f154768
and 43a7cd6 on the fold 7eee3dd), and release 2.2's modules are read from
its commit 9d996e5.

How the proofs are built
========================

``make function-proof`` reads both releases of a module into one design with
Yosys (0.69, read_slang), release 2.2's renamed with the prefix
``release_``, and drives them from the same free inputs. Each output of one
is asserted equal to the same output of the other, and SBY (0.68) proves the
assertions by k-induction with Yices 2.7.0. The files are in
``tests/formal``, one proof module for each changed module, and the rules in
``scripts/function.mk``.

.. list-table:: Proof set-up
   :header-rows: 1

   * - Item
     - Model in the proof
   * - Clock
     - Two solver steps a cycle, low then high. Both releases see the same
       edge.
   * - Clock gates
     - The gate as the IHP and sky130 cells behave: a latch that takes
       ``enable || test_enable`` while the clock is low, ANDed with the
       clock. A gated register is clocked by that output, not modelled as
       an enable register, so no abstraction has to be argued.
   * - Reset
     - ``rst_n`` is held low over the first edge and is free afterwards, so
       a reset in the middle of a run is covered too. The asynchronous reset
       acts at once in the model.
   * - Start state
     - Registers without reset start from free values, chosen apart for the
       two releases.
   * - Comparison
     - Every output in every step from the first edge on, valid or not.
   * - ``scan_en``
     - Held at 0. In scan mode every gate is open and the two releases are
       not meant to agree.
   * - Bank memory
     - The macro is a black box, so ``tests/formal/bank_ram.sv`` stands in
       for it in both banks. Its read data is one free word a cycle, the
       same for both, which covers every content the memory can hold and
       its undefined word on a read and write of one address. Its pins are
       compared as outputs: the enables always, the read address while
       ``rd_en`` is high, and write address and data while ``wr_en`` is
       high.
   * - Queue alone
     - The proof of the event queue does not push into a full queue, since
       its owner never does. The ingress proof covers the queue in place
       without that rule.

A plain induction cannot close on these designs, because a stalled output
can hide a difference in the state for any number of cycles. Each proof
therefore also asserts helper invariants, which are proved in the same
induction. They say that the control registers of both releases are equal,
and that data registers are equal where something can read them: the skid
buffer's spare data while it holds a beat, a queue entry while it lies
between the pointers, the alignment and lookup stages while they are valid,
each queue's entry copy while the lookup stage holds an event for that
queue, the bank's operands while their stage is valid, and a forwarded word
while its flag can select it. Registers that nothing reads, such as the
alignment data of release 2.2 after a cycle with no event, are left free.
With them the induction closes after one step, within the depth of four
steps.

Proof results
=============

.. list-table:: make function-proof
   :header-rows: 1

   * - Proof
     - Module, width
     - Output checks
     - Helper invariants
     - Result
     - Time
   * - ``skid_buffer_8``, ``_19``, ``_68``, ``_73``, ``_128``
     - ``top_skid_buffer``, every width that the top uses and 8
     - 3
     - 5
     - PASS
     - 0 to 2 s each
   * - ``event_fifo``
     - ``top_event_fifo``, 104
     - 4
     - 13
     - PASS
     - 2 s
   * - ``event_ingress``
     - ``top_event_ingress`` with its skid buffer and four queues
     - 8
     - 65
     - PASS
     - 228 s
   * - ``quad_bank``
     - ``quad_bank``, memory cut out
     - 15
     - 24
     - PASS
     - 1 s
   * - ``skid_buffer_hold``
     - ``top_skid_buffer``, 68, release 3.0 alone
     - 1
     - 0
     - PASS
     - 1 s

.. code-block:: text

   event_ingress    prove    228 s  PASS
   quad_bank        prove      0 s  PASS
   FUNCTION PROOF PASS: release 3.0 equals release 2.2 at every output of the skid buffer (5 widths),
   event queue, event ingress and bank pipeline, and the skid buffer holds its data while out_valid is low

The ingress proof is the slow one. It must show that both lookup stages
give the same line half, pixel and drop for equal alignment data, and the
solver spends almost all of its time there. On a machine shared with
gate-level runs the same proof of a mutated ingress took up to 35 minutes.
The other three changed modules are equal by composition: they differ from
release 2.2 only in the skid buffers, proved at their widths 19, 68 and 73,
and in a ``scan_en`` wire that only reaches the gates.

``skid_buffer_hold`` is the one property that is not a comparison. It says
that the skid buffer changes ``out_data`` only at an edge that leaves a beat
on the output, so the data hold while ``out_valid`` is low. Release 2.2 has
the same property, since its main register loads only with a beat. It was
added for the mutant that the testbench missed (below).

Failing cases
=============

``make function-proof-bad`` changes one enable in a copy of rtl/ and needs
both the proof to fail and a bounded run of the same proof, on its output
checks alone, to give a trace from reset.

.. list-table:: make function-proof-bad
   :header-rows: 1

   * - Copy
     - Proof
     - Proof result
     - Trace from reset
   * - Queue copies load for events of the other three quadrants
       (``!=`` in the quadrant match)
     - ``event_ingress``
     - UNKNOWN, the induction fails (59 s)
     - ``evt_amp``, ``evt_element`` and ``evt_pixel`` differ at step 13
   * - Main register loads whenever it is free, beat or not
     - ``skid_buffer_68``
     - FAIL at step 3
     - ``out_data`` differs at step 3
   * - The same
     - ``skid_buffer_hold``
     - FAIL at step 3
     - ``out_data`` changes with ``out_valid`` low at step 3

Note that the change first proposed for this case, the queue copy's load
without the quadrant match, does not change the function and so cannot
serve. A copy is read only by its own queue's push, which happens at the
same edge as the next load or while the lookup stage stalls, when nothing
loads. The proof shows it equal to release 2.2 (mutant ``entry_match_1``
below). The same holds for the copy's load without ``align_valid`` or
without ``!lookup_drop``: only ``track_ready`` in that enable matters.
Likewise a bounded trace for the bank needs more than 1,024 steps, since
the bank sweeps its 512 words after every reset before it takes an
operation. A run of that depth did not finish in 26 minutes, so the bank's
failing case is shown on mutants instead (the testbench catches them).

Hand mutants
============

``make function-mutants`` takes each row of ``tests/formal/mutants.tsv``,
changes that one text in a copy of rtl/, and runs the twelve runs of
release 3.0's testbench (``designs/edu_top_lp.json``: the ECO 2 copy's
bench, cases and model on rtl/). The runs are built as sign-off builds
them, in Verilator 5.046 with ``--binary --timing``, four-state
initialisation ``unique``, ``-DFUNCTIONAL``, the kit's cell and SRAM models,
and ``+verilator+seed+1``, and a run must end with ``BENCH PASS``, with no
failure line, assertion or crash, within 120 s. With no mutant on, all
twelve pass. A mutant that no run catches goes to the proofs of its
module: it is equivalent when they pass, and otherwise a bounded run must
give a trace from reset. ``make function-mutants-bad`` shows the campaign
stopping before any mutant when the bench fails on its starting RTL.

The mutants cover each new enable stuck at 0, stuck at 1 and inverted,
each term of each enable dropped (held at 1) or, for an OR term, held at 0,
each gate's ``test_enable`` stuck at 1, the quadrant match dropped,
inverted and with its bits swapped, and ``written_1_loaded`` stuck,
inverted and reset to 1. The campaign took 107 minutes on 4 cores, most
of it the ingress proofs. It was stopped from outside once, after 31
mutants, and resumed from its table (``RESUME=1``).

.. list-table:: Verdicts
   :header-rows: 1

   * - Module
     - Mutants
     - Caught by the bench
     - Equivalent (proved)
     - Survived the bench
   * - ``top_skid_buffer``
     - 14
     - 12
     - 1
     - 1
   * - ``top_event_fifo``
     - 4
     - 4
     - 0
     - 0
   * - ``top_event_ingress``
     - 17
     - 13
     - 4
     - 0
   * - ``quad_bank``
     - 17
     - 11
     - 6
     - 0
   * - All
     - 52
     - 40
     - 11
     - 1

.. list-table:: Mutants that no run caught
   :header-rows: 1

   * - Mutant
     - Change
     - Verdict
     - Why, or what catches it
   * - ``skid_main_beat_1``
     - ``main_load = main_free``
     - survived the bench
     - The main register takes ``in_data`` in every free cycle with no
       beat, so ``out_data`` (and ``m_pix_tdata`` at the top) changes while
       valid is low. The bench reads data only with valid. All five skid
       proofs and ``skid_buffer_hold`` fail at step 3.
   * - ``skid_spare_free_1``
     - ``spare_load = in_fire``
     - equivalent, five skid proofs
     - The spare register also loads beats that go to the main register,
       and is read only while ``spare_valid`` is high.
   * - ``align_valid_1``
     - align gate enable ``align_ready``
     - equivalent, ``event_ingress``
     - This is release 2.2's load condition.
   * - ``entry_valid_1``
     - copy's load without ``align_valid``
     - equivalent, ``event_ingress``
     - An empty lookup stage is never pushed.
   * - ``entry_drop_1``
     - copy's load without ``!lookup_drop``
     - equivalent, ``event_ingress``
     - A dropped event is never pushed.
   * - ``entry_match_1``
     - copy's load without the quadrant match
     - equivalent, ``event_ingress``
     - A copy is overwritten only once its event has gone.
   * - ``s1_1``, ``s2_1``
     - operand enables stuck at 1
     - equivalent, ``quad_bank``
     - Release 2.2's operand registers.
   * - ``written_1_1``, ``written_2_1``
     - forwarding enables stuck at 1
     - equivalent, ``quad_bank``
     - Release 2.2's forwarding registers.
   * - ``loaded_1``
     - ``written_1_loaded`` stuck at 1
     - equivalent, ``quad_bank``
     - ``written_2`` copies ``written_1`` every cycle, which holds the last
       word written, so it still holds the word of two edges ago whenever
       ``s2_forward_old`` selects it.
   * - ``loaded_reset_1``
     - ``written_1_loaded`` reset to 1
     - equivalent, ``quad_bank``
     - One extra load after reset, before any write can be forwarded.

The caught mutants are listed with their first failing run in
``build/function/mutants/mutants.csv``. Most were stopped by the RTL's own
assertions, which the bench runs: the skid buffer's hold assertion, the
drain merger's beam order, the ingress latency assertion, the queue's hold
assertion, the router's check that remote updates go to adjacent
quadrants, and the bank's forwarding assertions (all the bank mutants). The
bench's own checker was the first to fail for the align gate stuck at 1,
without ``align_ready`` and with ``test_enable`` at 1 (three runs each,
the first at drain beat 2345 of ``random_quadrants``), and for the copy's
load without ``track_ready``, which only ``random_quadrants`` catches
(drain beat 3366). That mutant is caught by one run of twelve, so it is the thinnest
catch in the table.

The survivor was answered by the formal checks rather than a new bench
run, since tb/ is locked: ``skid_buffer_hold`` states the rule that it
breaks, and the equivalence proofs fail on it too. Both run in ``make
function-proof``, so no enable change of this kind can land unseen.

What was not covered
====================

- Scan mode. ``scan_en`` is 0 in every proof and run. With it high every
  gate is open, and only the netlist's scan shift check runs that mode.
- Timing of the gates. The model has no delays, so a late enable at a
  gate's latch is left to the layout's timing checks.
- Four states. The proofs are two-state, and X on an output of a register
  without reset is judged only by the four-state bench runs.
- ``edu_top``, ``top_drain_merger`` and ``top_update_crossbar`` are equal
  by composition (above), with no proof of their own.
- The bank's failing case has no trace from reset within what was run,
  because of the 512-cycle sweep. Its failures are shown by the bench on
  the mutants instead.
- The ingress proof takes about 4 minutes alone, and far longer on a loaded
  machine, so it is a local check and not yet a CI step.
- These are hand mutants of the new logic only. Sign-off's own mutants
  were not run here.
