mutants: the bench against sign-off's mutant draw
=================================================

``signoff run signoff/fcs.toml --only mutants`` draws 30 mutants over all
modules and 20 more in control logic, with the default seed.

=====================  ===============  ===============
Bench                  All (bar 26)     Control (bar 14)
=====================  ===============  ===============
first bench            20 of 30         13 of 20
extended bench         27 of 30         20 of 20
=====================  ===============  ===============

Most survivors sat in one channel's logic (suspend counting in channel 9,
pending credits in channel 7, pick order in channels 4 and 15, starved ranking
in channel 10), because the directed cases ran on a few channels only. The
bench now runs its order, full-queue and suspend cases on every channel and
every die, checks a lone waiting program on each of the 128 dies, checks that
reads and other writes pass four held writes within 2 cycles, and checks the
reset timing at both reset synchronisers. From the second run::

  pass: 90 % (at least 85), 27 of 30 caught (3 others proved equivalent, 2 set aside)
  pass: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)

The three survivors of that run were read in the RTL. Two of them then got
checks in the ``reset_core`` run, and a third run (``signoff run --only
design,bench,coverage,mutants,gatesim`` on commit 1f6475e, mutants2) catches them::

  pass: 96.667 % (at least 85), 29 of 30 caught (3 others proved equivalent, 2 set aside)
  pass: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)

* 19 holds the issue unit's clock gate closed during a reset that finds the
  block idle, so the round-robin pointer keeps the channel of the last
  command. The interface guide says a core reset clears every register of the
  ``clk`` domain, so the order after a reset must not depend on the traffic
  before it. The bench now issues a last read on channel 3, resets the idle
  block with reads to channels 0 to 7 queued for the release, repeats this
  with channel 12, and compares the two issue orders. Without the mutant both
  are ``1 2 3 4 5 6 7 0``; with it they differ and the run fails.
* 34 inverts bit 0 of channel 7's pending-credit count, which makes three
  spurious returns right after a reset. They are dropped while the channel
  holds four credits. The bench now sends one credit pulse on channel 7 in
  the cycle that ``ftl_ready`` rises, which the guide says is ignored, holds
  channel 7's sequencer and sends five reads: exactly four commands may
  issue. With the mutant the pulse moves the last spurious return onto the
  first pick, a fifth command issues without a credit, and the run fails.
* 32 holds channel 15's "die has a read" term for die 1 at 1. The term only
  keeps an owed read set, and a read is owed only after a suspend that an
  urgent, unpicked read for that die asked for, which stays queued until the
  die's first pick clears the owed flag. The term is therefore already 1
  whenever it is read, and the mutant changes no state that the sequencer
  protocol can reach. This was worked out from the RTL, not proved.

=====================  ===============  ===============
Bench                  All modules      Control
=====================  ===============  ===============
first bench            20 of 30         13 of 20
extended bench         27 of 30         20 of 20
reset checks added     29 of 30         20 of 20
=====================  ===============  ===============

The twelve runs take 6.8 s together, and gate-level simulation of the
synthesised and routed netlists (route4) passes with the new bench.

The bench drives ``tick_us`` every 100 to 250 cycles to keep the runs short,
below the 256-cycle minimum spacing that the interface guide sets for the
sweep. This is a weakness of the bench, not of the design.

bench3
------

After the bench gained the tick spacing check, the round-robin, ranking,
saturation and wrap checks and the read-wait bound behind a blocked program,
the function groups ran again on commit b0ddb01::

  signoff run signoff/fcs.toml --only lock,design,bench,coverage,mutants --out build/signoff/fcs-function -j 4

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 11 s
  PASS  bench        16 of 16 items passed, 436 s
  PASS  coverage     3 of 3 items passed, 450 s
  PASS  mutants      2 of 2 items passed, 1114 s

Its figures: ``cycles_per_read`` 1.25, idle read latency 5 cycles, 100% of
lines and 99.75% of branches, 96.67% of all mutants (29 of 30) and 100% of
the control mutants (20 of 20). Mutant 32 survives as before. gatesim was
not part of this run.

mutant 32: proved equivalent at the channel's ports
---------------------------------------------------

The mutant list of the release 1.5 sign-off run (RTL and bench as on
d347633, unchanged since) gives mutant 32 as::

  32,all,survived,,"rtl/fcs_channel.sv:130: bit 1 of 'entry_die[e]' stuck at 1,
  in the logic of g_channel[15].u_channel.die_has_read (Yosys's $memrd_v2, pin DATA, bit 1 of 8)"

Yosys reads each ``entry_die[e]`` in the loops of ``die_has_read`` as its own
read cell (380 read cells in one channel as read_slang reads it), so the mutant forces the die 1 term
of one entry of channel 15. That die then "has a read" whenever this entry is
valid and not picked, whatever die the entry is for. The term feeds only the
next value of ``read_owed``, so the mutant can change an output only through a
later owed read.

No bench case can catch it. ``make check-mutant32`` proves the mutated channel
equal to the design at every port in every cycle after a reset. It runs
``formal/mutant32_check.sh``, which writes a copy of ``fcs_channel`` whose
term is ``entry_die[e][d] || (d == mutant_die && e == mutant_entry)``, with the
die and entry as free inputs in every cycle. One proof therefore covers this
stuck bit on any die and entry, and so covers mutant 32 whichever read cell was
drawn. Three jobs run in SymbiYosys, reading the RTL with read_slang and
solving with yices:

=====================  ====================================================
Job                    What it shows
=====================  ====================================================
issue                  ``next_take[c]`` is high only while ``next_valid[c]``
                       and ``channel_open[c]`` are high, in every state of
                       ``fcs_issue``
reach                  an owed read is reached in 7 cycles, so the
                       assumptions do not rule out the case that matters
prove                  one-cycle induction on ``formal/channel_miter.sv``:
                       the design and the copy (``RQ_DEPTH`` 12, as in the
                       top) keep equal registers and equal outputs
=====================  ====================================================

The miter starts both copies from one arbitrary state with ``rst_n`` low in
the first cycle, then leaves every input free except that ``next_take`` stays
low while ``next_valid`` is low. The induction needs these lemmas on the
design copy, each proved with it:

=====================  ====================================================
Lemma                  Statement
=====================  ====================================================
order                  among valid entries the pair bits of ``order`` are
                       transitive, so an eligible entry always has a winner
die                    a valid entry's ``entry_die`` is one-hot
held read              a held read points at a valid, picked entry
suspend                a die in SUSPENDING or ENDING has an unpicked read
owed                   an owed die is IDLE and has an unpicked read
states                 every register of the two copies is equal
=====================  ====================================================

The owed lemma is the argument of the earlier section, now proved. It says
that the design's term is already 1 whenever the mutant could change
``read_owed``.

Proving on the channel instead of the top is sound for these reasons. Every
input of ``g_channel[15]`` is free in the miter, apart from the take rule,
which the issue job proves for every state of the arbiter (``next_take`` is
``grant`` under ``launch``, and ``grant`` only selects requests of held
commands on open channels). The channel's own gate only removes clock edges,
and the proof holds for any input sequence at the edges that remain. Because
the registers stay equal and the mutated term reaches no output directly,
both copies compute the same outputs from the same inputs at every instant,
so the rest of ``fcs`` sees no difference, including through loops back into
the channel. The induction relies on the take rule, because a take with a
stale ``next_entry``, which the arbiter never makes, would remove an unpicked
read of an owed die. This was reasoned from the RTL and not run.

Run on d0e9067::

  make check-mutant32 MUTANT32_BUILD=/var/cache/fcs-mutant/check-good

  mutant32_check:   PASS after 1 s, log .../issue.log
  mutant32_check:   reached cover statement channel_miter.owed_reached at channel_miter.sv:255.5-255.58 step 7
  mutant32_check:   PASS after 6 s, log .../reach.log
  SBY 16:29:10 [prove] engine_0.induction: ##   0:02:46  Temporal induction successful.
  mutant32_check:   PASS after 172 s, log .../prove.log
  mutant32_check PASS after 179 s

The same script fails on a mutation that is not equivalent: the term stuck at
0 instead of 1 (the owed flag is dropped while the read still waits), with a
bounded check of the outputs alone added (abc ``bmc3``, lemmas off)::

  formal/mutant32_check.sh /var/cache/fcs-mutant/check-bad \
    --term "(entry_die[e][d] && !(d == int'(mutant_die) && e == int'(mutant_entry)))" --bmc 10

  mutant32_check:   PASS after 0 s, log .../issue.log
  mutant32_check:   PASS after 7 s, log .../reach.log
  mutant32_check:   failed assertion channel_miter.\g_lemmas.state_lemma at channel_miter.sv:248.9-248.44
  mutant32_check:   UNKNOWN after 7 s, log .../prove.log
  mutant32_check:   failed assertion channel_miter.event_error_equal at channel_miter.sv:269.5-269.66 step 9
  mutant32_check:   failed assertion channel_miter.next_die_equal at channel_miter.sv:272.5-272.57 step 9
  mutant32_check:   failed assertion channel_miter.next_entry_equal at channel_miter.sv:273.5-273.63 step 9
  mutant32_check:   FAIL after 350 s, log .../ports.log
  mutant32_check FAIL after 364 s

The induction fails at once on the state lemma, and the bounded check finds
the copies' outputs apart in cycle 9, so the miter's assumptions leave room
for a real difference.

=====================  ==============  ==============  ==============
Term                   issue           prove           outputs, bmc
=====================  ==============  ==============  ==============
stuck at 1 (mutant)    PASS, 1 s       PASS, 172 s     not run
stuck at 0 (control)   PASS, 0 s       UNKNOWN, 7 s    FAIL, step 9
=====================  ==============  ==============  ==============

The check takes 3 to 5 minutes on this machine while place-and-route runs
share it, with two solver processes, so it is not part of ``make ci``. A
first version of the miter, with the same lemmas but no assertion labels and
a two-cycle induction depth, proved in 44 s when the machine was quieter. A timed-out or undecided job
fails the check.

The mutants group was not run again, since rtl/ and tb/ are unchanged, so
sign-off still lists mutant 32 as a survivor (29 of 30 caught, bar 26).
Sign-off's own proof of a mutant runs on the whole design, where this one was
not decided.
The proof covers the RTL as read_slang reads it, and the mutation is the
script's copy, not sign-off's mutated netlist. Behaviour before the first
reset is not compared. Two other methods did not finish. Abc ``pdr`` on the
miter without lemmas was stopped by a 20-minute time-out at frame 13, and on
the miter with lemmas it was stopped by hand after about 3 minutes at frame
14.
