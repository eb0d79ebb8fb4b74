Run 01: first synthesis at two lanes
====================================

``make synth`` on commit 1c2fb9c, slow-corner library with both SRAM views,
the function-mode constraints and the layout estimate of the synthesis
script.

================================  ===========
figure                            value
================================  ===========
cells                             39,795
buffers                           2,300
tie cells                         2
logic cells                       37,493
flip-flops                        6,262 + 3 clock gates
standard-cell area                617,131 um2
================================  ===========

The count is about a fifth above the planned 31,000 at two lanes. More
lanes would only add cells, so ``LANES`` stays 2 (specification, Size).

Before any wire or repair, with ideal clocks and wires by fanout, the worst
paths were ``occ_ready`` into the output buffer's write enables (-0.81 ns,
eight inverters of fanout buffering on the enable) and the upconverters' U3
vertical products (-0.84 ns). The synthesis script's own estimate of the
layout met the period with 1 ps left. Both paths were left to placement
repair, which run 02 shows clears them; they stay on the watch list for the
clock tree.
