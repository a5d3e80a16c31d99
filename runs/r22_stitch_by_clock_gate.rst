r22: chains stitched one clock gate at a time, hold buffers at the tree stage down by two thirds
===============================================================================================

After r21 the worst hold endpoints at FF were scan inputs of reorder-buffer
and framer registers driven from another lane's reorder buffer. Of the 1,268
hold buffers on the final database, 643 drove a scan input and 474 drove
another hold buffer.

We read the shift links of the r21 tree-stage database with
``scripts/scan_links.tcl``, which follows each scan input back through
buffers to the register that drives it and names the clock gate of both ends.
The stitch split each clock into west-to-east slices and ran each slice in
bands by location alone, so a third of the links joined registers of two
different clock gates (the eight lane gates, the reorder-buffer, framer and
ring-slave gates, 314 gates and the root in all)::

    r21   LINKS same links 4150    LINKS same holds 11
          LINKS cross links 2320   LINKS cross holds 871

A link inside one gate shares the clock path down to the leaf net, and
clock reconvergence pessimism removal takes the derate off all of it. A link
across two gates shares only the path to the gates, so the 5% early and late
derates on both gated branches stay in the hold check, and the branches' own
skew comes on top. Three hold paths at FF on the r21 tree-stage database
(``report_checks -path_delay min -corner fast``) show it::

    lane[0] a_budget[0] -> a_budget[1], one gate:
      -29.2  209.4   clock reconvergence pessimism       26.4 slack, no buffer
    lane[3] c_budget[1] -> lane[0] c_partial[6], two lane gates:
       -5.2  245.3   clock reconvergence pessimism       15.9 slack, 3 hold buffers
    lane[0] next_slot[1] -> lane[0] waiting (root):
        0.0  272.3   clock reconvergence pessimism       21.3 slack, 4 hold buffers

So the cause is where the stitch put the links. Each BUFx2 hold buffer adds
11 to 12 ps at FF, which is why a repair strings several of them. The
platform's don't-use list bars the kit's HB delay cells (``*xp*``), so the
repair can only chain full buffers, but freeing them would make each repair
smaller and leave the links where they are.

The stitch now keeps the registers of one clock gate together inside each
slice (``flow/stitch.tcl``). Each gate's group runs as a serpentine whose band
height balances the wire along the bands against the wire across them, groups
west of the slice's middle run upward and the rest downward, and the slices,
chain lengths and the rule on synchronizer stages are unchanged. Nothing else
changed. The stages from global placement to the clock tree ran again at 8
threads on the r21 power-grid database:

.. list-table::
   :header-rows: 1

   * - clock-tree stage, placement parasitics
     - r21
     - r22
   * - scan links across two gates, their hold buffers
     - 2,320, 871
     - 434, 110
   * - scan links inside one gate, their hold buffers
     - 4,150, 11
     - 6,036, 9
   * - hold endpoints under the 10 ps repair margin
     - 658
     - 185
   * - hold buffers inserted
     - 1,135
     - 372
   * - setup WNS, SS / FF
     - +12.9 / +265.3 ps
     - +11.2 / +263.9 ps
   * - hold WNS, SS / FF
     - +28.8 / +8.5 ps
     - +20.3 / +8.4 ps
   * - clk skew, SS / FF
     - 66.9 / 50.8 ps
     - 63.9 / 49.2 ps
   * - ring_clk skew, SS / FF
     - 15.3 / 9.9 ps
     - 15.5 / 10.0 ps
   * - SRAM input hold, FF
     - +23.5 ps
     - +38.8 ps
   * - HPWL after detailed placement
     - 138.2 mm
     - 142.4 mm

The placement check passed on the new global placement (nine chains, lengths
759 and 760 and 401, every register in a chain). Setup at the tree stage moved
by 1.7 ps, within what a new placement gives, and the scan wires add 3% of
half-perimeter wire length. The hold WNS at the tree stage stays at the repair
margin, as it must, since repair stops there.

We carried the change into the run of record (r23). The hold margin on the
final database is set by the hold ECO's target, not by the number of links,
so this change removes buffers and the long repair chains rather than raising
the worst hold figure by itself. r23 gives the final figures.
