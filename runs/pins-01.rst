pins-01: pin comparison of the two revisions
============================================

``make check-pins`` wrote each level's pin table from the routed DEF of both
revisions (port-22 and port-r03, top-31 and top-r06, commit 5d9c9bc) and
compared them. Both levels pass: every south, west and east pin keeps its
layer, rectangle and position, and every north pin keeps its layer, width, x
position and place in the west-to-east order on the lower north edge.

.. code-block:: text

   PASS pin comparison oduxc_port: 688 pins, 688 shapes (south 262, west 41, east 17, north 368), north edge y 130.098 -> 126.588 um
   PASS pin comparison oduxc: 1771 pins, 1771 shapes (south 1572, west 176, east 0, north 23), north edge y 219.738 -> 197.760 um

The north edge figures are the pins' centres, 42 nm inside the die edge.
The partition's north pins move by the 13 rows (3.51 um) that each reduced
partition gives, and the top's by the 21.978 um strip.

``make check-pins-case`` holds the comparison to a hand-written table with a
west pin moved 0.24 um and two north pins swapped, and to three unreadable
tables. It refused each:

.. code-block:: text

   pin ring_in_data[1]: west moved, centre (0.042, 5.532) -> (0.042, 5.772) um
   north order: place 1 from the west holds mf_sync -> core_clk
   north order: place 2 from the west holds core_clk -> mf_sync
   FAIL pin comparison oduxc: 5 differences
   FAIL pin comparison oduxc: unreadable input, 1 problem

The comparison reads pin shapes only. The power pins, the outline and the
partitions' positions inside the top are not part of it; the sign-off's frozen
check holds each reduced level's pin order and logic against the scan-inserted
netlist.
