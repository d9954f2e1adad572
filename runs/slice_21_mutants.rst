Slice run 21: tests for the surviving mutants
=============================================

Run
---

The sign-off command's mutants check of the slice
(``signoff run signoff/agu_slice.toml --only mutants -j 4``), on the
unchanged RTL of release 1.0, before and after two additions to the
testbench. Five mutants survived the release bench, and we wrote a test
from the Interface specification for each.

- The tracker run now ends with a stretch in which every slice holds all 62
  of its line entries under a memory round trip of 480 cycles (one read in
  four returns up to 16 cycles early). Each of eleven copies deals every
  slice one strip of 16 lines. The copies cover seven regions, and four
  of the regions are taken a second time while their lines are still
  tracked, two of them with more sectors needed. Each read's tag is now
  checked against the reads still outstanding, since a tracked line keeps
  one entry and an entry holds one line. At the end of the stretch each
  slice must have had exactly 62 lines with reads outstanding at once.
- The core reset run now ends with a reset on drained strip queues. With
  the outputs held, eight copies fill each slice's order queue and its
  two-strip queue behind it. The traffic then drains and the reset follows.
  A request comes in the first cycle after the reset and is rejected, since
  no descriptor is committed. A commit and a copy that deals two strips to
  every slice follow, with every sector checked.

The sign-off bench takes twelve runs at most, and the bench already had
twelve, so both tests went into existing runs. A trial list of thirteen
failed the design check (``bench/runs: 13 runs (at most 12)``). The
tracker run grew from 9,504 to 11,177 cycles and the core reset run from
4,985 to 6,388, which adds about 1.3 s to the bench.

The two new checks, the tag against the reads outstanding and the peak of
lines with reads outstanding, were seen to fail on the caught allocation
mutants 0, 29, 102 and 103. All twelve runs pass on the unchanged RTL. The slice's design, bench and
coverage checks pass on the new bench (100% of lines, 99.3% of branches),
and so do the top's design and bench checks.

Result
------

No survivor was caught. The check drew the same mutants as before, and
every verdict is the same.

============================  ====================  ====================
Figure                        release bench         this run
============================  ====================  ====================
Caught, all modules           28 of 30 (93.3%)      28 of 30 (93.3%)
Caught, control logic         17 of 20 (85%)        17 of 20 (85%)
Proved equivalent             2                     2
Survivors                     8, 18, 96, 106, 109   8, 18, 96, 106, 109
Time of the check             245 s                 249 s
============================  ====================  ====================

The check's report, and the texts of its two items::

  PASS  mutants      2 of 2 items passed, 249 s
          note: survivor 8 (all): rtl/agu_strip_queue.sv:46: '!reset_n' stuck at 0 in '(push & (write_pointer == 1'(i))) | !reset_n', in the logic of u_strip_queue.g_word[1].u_gate.enable
          note: survivor 18 (all): rtl/agu_line_tracker.sv:221: 'allocate | !free_valid' stuck at 1, in the logic of u_line_tracker.first_free
          note: survivor 96 (control): rtl/agu_line_tracker.sv:185: u_line_tracker.first_free[35] stuck at 1 as the condition of 'if (first_free[i]) begin', in the logic of u_line_tracker.returned
          note: survivor 106 (control): rtl/agu_line_tracker.sv:221: '!free_valid' stuck at 1 in 'allocate | !free_valid', in the logic of u_line_tracker.first_free
          note: survivor 109 (control): rtl/agu_line_tracker.sv:185: u_line_tracker.first_free[11] stuck at 1 as the condition of 'if (first_free[i]) begin', in the logic of u_line_tracker.needed

  all: 93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)
  control: 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

To see what each survivor changes, we built the testbench on the check's
mutated netlist with a trace of every read and sector. Then we compared the
tracker, workload and core reset runs with each survivor switched on and
off. Mutants 8, 96 and 109 gave the same traces as the RTL. Mutants
18 and 106 gave the same traces as each other, and they differ from the
RTL as described below.

Mutant 8: equivalent
--------------------

The mutant stops word 1 of the strip queue from loading while the slice is
in reset (``agu_strip_queue.sv:46``). The RTL loads it from the strip bus on
every edge in reset. In shift mode ``scan_en`` opens the gate in both, so
the two differ only in func mode, and only in word 1, from the first edge
in reset to the next push into word 1.

Word 1 is not read in that window. ``head_data`` is ``word[read_pointer]``
(line 25) and goes only to the sector iterator (``agu_slice.sv:89``). The
iterator takes it into its walk state only on ``advance``
(``agu_sector_iter.sv:76`` and 86), which needs ``head_valid``. Its stage
register also loads on every edge in reset (lines 116 and 129 to 139). On
the first edge in reset that register may take word 1, but as it was before
the edge, which both designs still share. From that edge on ``read_pointer``
is 0 (line 31). After the reset, ``read_pointer`` turns to 1 only with the
first pop (line 36). A valid head behind it needs a second push, which goes
to word 1 (line 35) and loads it in both designs. The mutant therefore
changes no port in any cycle.

Mutants 96 and 109: equivalent
------------------------------

Both take the branch at ``agu_line_tracker.sv:185`` in every cycle in which
their entry is not valid, not only while the first-free register names it.
Mutant 96 then clears ``returned[35]`` in each such cycle, and mutant 109
loads ``needed[11]`` with the lookup's mask. An entry becomes valid only on
an edge that allocates it (line 184), and allocation needs
``first_free[i]``. On that edge both designs take the branch and write the
same fields (lines 186 to 188), so the two differ only in the fields of an
entry that is not valid.

Nothing reads those fields then. The address compare is masked by
``entry_valid`` (line 125), so ``match_needed`` (line 130) never picks an
invalid entry, and the valid branch (lines 190 to 201) is the tracker's only
other reader. A merge names the entry of the oldest ``merge_in`` use that
has not merged yet (``agu_ring_merge.sv:68`` and 69). The order slot of that
use cannot finish before its record arrives (``agu_out_seq.sv:180`` and
230), so the entry still holds the use. ``returned`` goes only to the output
sequencer (``agu_slice.sv:275``), which reads it for its front and next
slots (``agu_out_seq.sv:186`` and 187). A sector read needs ``first_ready``
and so a valid front slot (lines 230, 237 and 238), and a read ahead into
the next slot also needs ``next_valid`` (line 234). Each slot holds a use
that the tracker counts until one cycle after the slot's last read (lines
245 to 252, and the tracker's lines 191 and 192), so its entry is valid
while the slot is read. None of this depends on ``scan_en``. Both mutants
are therefore equivalent at every port in every cycle. The check's own proof
stopped at its conflict limit, since it would need the link between order
slots and valid entries as an invariant.

Mutants 18 and 106: not equivalent, behaviour left free
-------------------------------------------------------

Both make the first-free register (lines 216 to 226) load in every cycle,
where the RTL holds it while ``free_valid`` is high and nothing is
allocated. The register still names only a free entry, because the
candidates (line 213) leave out every valid entry and the entry being
allocated. No tag is reused before its return, and no line gets two
entries. At the ports, two things change:

- In a cycle where the RTL holds the register while another entry is free
  besides the named one, the mutant moves to the lowest of the others. Later lines
  then take other entries, and their reads carry another entry in the tag
  (``rd_data[47:42]``).
- In a cycle where the RTL holds the register while the named entry is the
  only free one, the mutant's ``free_valid`` is low in the next cycle and high again
  in the one after. A lookup that is otherwise ready in that cycle (line
  137) goes a cycle later. Its reads, its order slot and everything behind
  it in that slice move a cycle later.

The Interface specification leaves both free. Which entry a line gets is
free (Memory reads and returns). Rates and latency gives only rates and the
first read's latency from an idle unit, where all 62 entries are free and
the second case cannot arise. In the tracker run mutant 18 changed the tag
of 20,738 of 21,960 reads. It issued 16 reads a cycle later, and 248 sectors
left on other cycles with the same order and data. The moved reads and
sectors all fall inside the new full-tracker stretch, and the run ends on
the same cycle. In the workload run, with round trips up to 231 cycles,
12,640 of 13,312 tags changed and no read moved. The bench's rate figures
read the same with the mutants on (1000, 1000 and 928 sectors per 1000
cycles, first read after 11 cycles). So did ten trial programs, not kept in
the bench, that ran the workload's copies at fixed and round-trip memories
of 180 to 231 cycles. No test written from the specification can catch these
two mutants, and they stay as survivors within the bars.

Not checked
-----------

The gate-level runs and the rest of the sign-off were not run on the new
bench.
