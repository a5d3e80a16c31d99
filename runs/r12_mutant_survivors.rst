r12: the two mutant survivors
=============================

The sign-off mutant run of r11 catches 29 of 30 mutants (bar 85%) and 19 of
20 control mutants (bar 70%). We looked for a test that catches the two
survivors and found none, because both mutants look equivalent at the ports
under legal traffic. The bench is unchanged. ``signoff run --only
bench,coverage,mutants`` on commit 5bd2673 took 2 min 41 s with the default
seed (survivors 12 and 106) and 2 min 44 s with ``--seed 7`` (survivors 18,
30 and 93).

Survivor 106 (``if (capture)`` inverted in ``dm_table_write``, also 93 of
seed 7). The mutant loads the table address and data on every clk edge
except the capture edge, so the SRAM write uses the word one edge later.
That differs only if the staged word changes within a few clk edges of the
rising request. The ring slave loads its staging register only on an
accepted commit, at the ring_clk edge where ``table_request`` rises, and the
next accepted commit is at least two ring cycles later. Two proofs in a
scratch folder (sby, abc pdr), not committed, back this:

- on ``dm_ring_slave`` under any ring input, ring resets and acknowledges
  included, the staged word changes only where ``table_request`` rises from
  0 (pass; a cover reaches a second staged word);
- a miter of ``dm_table_write`` against the mutant, with that property
  assumed and each request level held for N clk edges, gives equal write
  enable, acknowledge, error and written words. N = 1 and 2 fail, N = 3 to
  5 pass, and a 5 ns ring level spans at least 5 edges of the 0.941 ns clk.

Survivor 12 (lane 6 reorder buffer, byte group 22 enabled without
``write_enable``, also 30 of seed 7). The extra loads happen only while slot
2 shows positions 48 to 54 at stage A. The real byte-6 load of a block comes
between 2 and 5 edges after its index is accepted, and the framer reads that
byte 32 to 35 edges later. In that window the block is valid, slot 2 only
shows positions 56 to 63 and the lane's clock gate stays open, so no stale
load reaches a byte that is still to be read. This is an argument from the
RTL. A formal check on ``dm_lane`` with legal dispatch spacing was stopped
undecided by its 50-minute limit (4 of 33 outputs proved), so the
equivalence is not proved.

Survivor 18 of seed 7 lets the counter snapshot in ``dm_counters`` follow
the counts while the request is high. The ring side then reads a newer
snapshot, still taken at one clk edge, which the specification allows. Only
a test of the exact snapshot edge, which the specification leaves open,
would catch it.

Open: survivor 12 stays unproved, and the two proofs for survivor 106 are
not part of the repository or of CI.
