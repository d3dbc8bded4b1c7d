Suppressor port by bank
=======================

The suppressor showed the frame builder its four oldest words in order, and
each of the builder's eight local copies took two of them from a window that
starts after the words taken a cycle earlier, then steered each word to the
local place of its parity. Both sides put the words in order only for the
builder to split them by parity again. The buffer now shows its two head lanes
as they are (word ``n`` after reset in bank ``n mod 2``), and the builder picks
each bank's next word from its two oldest with one select bit.

Synthesis of the whole design (``make flow-synth flow-pack``), before on
``7310bb1`` and after on the tree of this change:

==========================  ===========  ==========
Figure                      ``7310bb1``  this change
==========================  ===========  ==========
Frame builder, LUT equiv.   14,972       12,361
Local copies (prefetch)     4,327        1,476
Zero suppressors            13,337       13,643
Whole design, LUT equiv.    75,654       73,554
TRELLIS_COMB after packing  83,831       81,779
==========================  ===========  ==========

The suppressor's own figure moved up by about 300 because ABC had folded its
bank select into the builder's window select across the flattened hierarchy,
so the select cost little on the suppressor side. ``make zs-test``,
``make fb-test`` (18 of 18) and ``make zs-equiv`` (seeds 1 to 4) pass on the
change. The testbenches count the words taken from reset to find the bank of
the oldest shown word, and the equivalence run reads both buffers' bank
register to compare the words in order.
