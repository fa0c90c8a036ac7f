top-25: port buffers right after the tree (stopped in the route)
=================================================================

Run top-25 is the flow of commit b43e2ff in ``build/lsu_top``, on the bank of
run bank-6. It differs from run top-24 in one place: the port buffers went in
at the clock stage, after the tree builder and before the stage's repairs,
so that the tree builder would cluster run top-23's placement. It was stopped
in the route stage and left no layout. Its clock stage's and route's logs
were read.

- The stages up to the tree were run top-23's. ``buffer_ports`` put in 850
  input and 669 output buffers at the port locations, and with the buffers
  that repairs had already set behind other ports, 2,115 ports had one.
- Alignment of the partitions' clocks (two passes on estimated wires):
  partitions 0, 2, 3, 4 and 5 got two buffers each, and after them all eight
  stood within 22 ps of the top's registers' mean of 860.9 ps, the three
  latest 15 to 22 ps after it.
- The clock stage's final report, after its repairs and legalization, read
  setup -2,263.9 ps (TNS -577,530.9 ps): a fetch address from partition 4 to
  the arbiter's queue 4 through five repeaters and 3.9 ns of estimated wire,
  377 to 707 ps a leg. Its hold read -166.4 ps.
- The route's global route overflowed on 7,705 to 19,643 edges in its last
  passes, and the run was stopped there.

The likeliest cause, read from that path and the overflow alone (no picture
was drawn and the placement was not compared cell by cell): the buffers went
in before legalization among the repeaters of the partitions' buses along the
north and south edges, and legalization moved those repeaters off their
tracks.

The flow of commit 715887b (run top-26) keeps run top-23's clock stage and
puts a buffer only where a port's net meets other logic, in a stage after
the last repair.
