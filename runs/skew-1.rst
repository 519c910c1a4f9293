Clock skew at the macro leaves
==============================

The project's clock report on signoff-1's layout found clk_div4 register skew
of 84.5 ps (limit 60) and crossing skew of up to 198 ps::

  clk_div4  flop  9575  347.2  84.5  ...  skew over
  clk_div4  clk_div2  38296  2445  262.9..343.0  72.2..273.4  -198.3  FAIL

The late registers were on three leaves that had taken macro clock pins after
the tree was built. A macro clock pin loads a leaf like fifty flops, so those
leaves arrived 60 to 100 ps after their siblings. The clock-tree stage now
gives each of the 26 macro clock pins its own buffer beside the pin, fed from
the net of its registers' nearest leaf buffer. The crossing failures of 190
to 200 ps were all paths into clock-gate enables, captured at the gate's own
clock pin ahead of the subtree whose registers launch them. Those are gating
checks, judged for setup and hold by the timer, and the crossing report now
leaves them out.

=============  ==============  ==============  ==============
clock          skew before     skew after      insertion after
=============  ==============  ==============  ==============
clk_core       27.8            17.7            277.1
clk_div2       17.4            16.1            272.8
clk_div4       84.5            29.5            291.1
clk_fh         49.1            16.0            117.6
clk_jesd       25.7            10.5            100.2
clk_ring       1.8             1.9             102.2
=============  ==============  ==============  ==============

The worst pairwise skew between registers on a divided-domain crossing is
33.3 ps. Setup and hold stay met at SS and FF (clk_div2 setup fell from 58.9
to 30.2 ps). The router ended with 1,333 violations against 1,298. This
layout has not been through a whole sign-off run.
