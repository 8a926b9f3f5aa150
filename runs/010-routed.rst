010 Routed layout with LVT clock buffers (record written later)
===============================================================

Commit 8422301. This record was written after the run, from the commit
messages of 8422301, ce5273f and 9a0e6d7 and from run 014's rebuild of
this commit; the run's own logs and pictures were not kept, and nothing
here was measured again except where run 014 is named.

- Placement: WNS with ideal clocks -33.7 ps. Run 014 rebuilt the commit
  from an empty build folder and got the same figure.
- Clock tree, routed: the tree of LVT buffers gave 407 ps of insertion
  delay on ``clk`` at SS, against the 380 ps limit. The flow has built
  the tree from SLVT buffers since commit 9a0e6d7 (plan, Flow).
- Sign-off: the structure check failed only on the constant OKAY
  responses and on the configuration and coefficient input bits that the
  interface leaves unread. Commit ce5273f lists them in the sign-off
  configuration with their reasons. The other figures of this run's
  sign-off were not kept.
