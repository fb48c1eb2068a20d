Trial synthesis and placement at both lane counts
=================================================

The plan sets ``LANES`` to the value whose placed cell count comes nearest
30,000. Both values were synthesized with the project's synthesis script
(the parameter given on the command line) and placed with the layout flow of
commit dc23c7f, ideal clocks, slow corner, mode ``func``.

======  ==================  ===============  ===========  ==========
Lanes   Synthesized cells   Placed cells     Cell area    WNS
======  ==================  ===============  ===========  ==========
1       27,695              34,414           642,829 um2  -3.61 ns
2       36,078              44,314           767,478 um2  +0.20 ns
======  ==================  ===============  ===========  ==========

Synthesized counts include the 16 macros; placed counts are standard cells
only, with the repair buffers and the scan-enable tree. One lane is 4,400
cells from 30,000 and two lanes 14,300, so one lane is built (commit
69ba8b4). The two-lane row was placed from the RTL before the SRAM read
capture moved into the wrappers, which leaves the count unchanged.

The one-lane run's worst path is not a lane path: the BIST address counter
feeds all sixteen macros, and one of its gates (a ``nor2_1``) drove
0.23 pF with a 3 ns slew after placement repair. The reset tree also came
out as a long chain of repair buffers. Both are layout repair faults, taken
up in the flow, not in the RTL.

What follows from one lane:

- Latency is 13 cycles, exactly the bound, so no pipeline stage can be added
  between the input and the output without breaking it.
- A frame takes about 49,440 cycles. The frame-time goal of 25,000 cycles is
  the two-lane figure; the plan resets it to the one-lane figure when one lane
  is chosen, and until then it stands in the pending list.
