Slice run 16: hold budgets of -48 ps on the inputs (failed)
===========================================================

Cause
-----

The top's whole sign-off (top run 13w) missed hold by 8.3 ps at FF on
``secN_ready`` and ``rdN_ready``, the feed-through ports from the die edge
to each slice. The slice alone read the same paths with 36.2 ps
(``sec_ready``) and 39.5 ps (``rd_ready``) to spare, so the top spends
about 45 ps of hold that the slice never sees::

  u_level_table...entry_q[7]/CLK      0.3311   reference register, early
  sec0_ready (in)                     0.3316
  input5247/Y (BUFx2_ASAP7_75t_R)     0.3454   data arrival time
  htree_tap_u_slice0/Y ... u_slice0/clk  0.2628   tap, late
  clock uncertainty                   0.0100
  library hold time                   0.0808   the slice's view
  slack (VIOLATED)                   -0.0083

Two things make it up. The top's port delays count from a reference
register of the top, and the timer credits no common path between that
register's clock and the slice's tap, so the 5% derates act on the whole
258 ps of tree above the tap at FF: 0.10 x 258 = 26 ps. And the top's own
registers arrive about 23 ps ahead of the slices' at FF, since their trees
are balanced at SS: 0.95 x 23 = 22 ps more.

Attempt
-------

Every slice input got a minimum delay of -(26 + 22) = -48 ps and every
output +26 ps from the slice's mean arrival, so that the slice's own hold
repair would keep that margin inside the slice.

Result
------

The slice's hold repair put its delay cells on the shared part of each
ready net, ahead of the long paths, and setup and hold could no longer
both close (layout tool's reading of the finished slice):

==============================  ===============  ===============
Figure                          run 17 (min 0)   run 16 (-48/+26)
==============================  ===============  ===============
Setup WNS / TNS at SS           -3.1 / -3.4 ps   -72.9 / -27,610 ps
Hold WNS at FF                  +7.0 ps          -21.4 ps
``sec_ready`` setup / hold      +26.3 / +15.3    -72.9 / -1.2
``rd_ready`` setup / hold       -3.1 / +13.7     -53.1 / -21.4
``ring_in_valid`` setup / hold  +50.1 / +24.0    -57.6 / +13.0
==============================  ===============  ===============

The worst path ran from ``sec_ready`` through the output queue's occupancy
adder and three hold cells into ``u_out_seq.stored[2]``, and 357 of the
400 worst ends were the output queue's ``sector_value`` registers behind
the same net. Moving the delay inside the slice does not widen the window:
on one path, each picosecond of hold delay at FF costs about 1.8 ps of
setup at SS wherever it is placed, so the sum of the setup slack and 1.8
times the hold slack is what decides, and the budgets change only which
level spends it. The budgets went back to 0 (slice run 17).

Not run: the sign-off command on this layout.
