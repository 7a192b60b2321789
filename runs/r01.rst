r01: SRAM clocks on the register tree
=====================================

The first clock trees ran on the placement of p07's flow with both timing corners (SS and FF)
loaded, the port budgets re-read once the tree stood, and timing repaired after it (setup, then
hold with the HB delay cells allowed, then setup again) at a hold margin of 10 ps. The question
was how to keep the 22 SRAM clock pins on the register tree, since the tree builder otherwise
gives them a tree of their own.

We first took the SRAM clock pins off the clock net before the tree and joined each to the
nearest leaf net that the port reaches through buffers alone. Most registers sit behind clock
gates, so the nearest such leaf lay 16 to 284 um from an SRAM. The SRAM pin loads a leaf like
fifty flops, and those leaves reached 923 ps of slew. The flops on them came up to 477 ps late,
and hold repair put in 14,864 cells.

Tapping the tree instead, at the pin whose arrival plus a new buffer came nearest the mean
register latency, kept the slews but still left the SRAMs 61 to 128 ps late. The taps stood 60
to 180 um away, and the long branches slowed the nets that they hung on. Hold repair put 1,784
cells before 1,266 SRAM input pins.

The fix that stayed gives each SRAM clock pin a BUFx6f of its own beside the pin, on the clock
net, before the tree is built. The builder then takes the buffer as a sink of the register tree
and balances the SRAM with the flops.

===============================  ==============  ==============  ==============
After the tree (SS estimate)     leaf nets       tapped tree     own buffers
===============================  ==============  ==============  ==============
SRAM clock pins from the mean    +46 to +477 ps  +61 to +128 ps  +1 to +10 ps
Register latency spread          491 ps          142 ps          19 ps
Clock pin slew, largest          923 ps          50 ps           50 ps
Hold cells                       14,864          6,555           5,276
Hold cells before SRAM inputs    3,679           1,784           219
Setup WNS (SS)                   +0.5 ps         +100.7 ps       +133.0 ps
===============================  ==============  ==============  ==============

Hold at the SRAM inputs is not the main cost. Of the 10,770 hold cells of the final layout
(r03), 471 lead to SRAM inputs, 847 to flop D pins and 6,487 end at a scan input (SI), the rest
standing in longer chains. The chains are stitched by location across the clock gates'
subtrees, whose latencies differ by up to 60 ps, and the flow times the shift paths with the
functional clocks so that they get hold repair.
