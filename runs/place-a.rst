=======
place-a
=======

The first run of the full design, at ``PARK_DEPTH`` 32, from commit
072d43b with the flow of that time.

Synthesis gave 78,984 standard cells and 24,239 flip-flops (302 clock
gates, 30 of them inferred), 11,482 um2 with flip-flops at their plain
size. The floorplan at 52% gave a core of 324.0 x 162.0 um. Scan stitching
made 15 chains of 1,590 and 1,591 flip-flops on ``clk`` and one of 375 on
``rclk``, but chain 9 ended on two synchronizer first stages.

Timing repair started from 557 violating endpoints::

   0* | 0 | 0 | 0 | 0 | 0 | +0.0% | -382.286 | -93501.8 | -41207.9 | 557 | u_chunker.chunk_id\[10\]_reg/D

and ended at +1.8 ps with no violation, after 4,129 Vt swaps, at 83,700
instances and 28,018 um2 (53%). The stage then stopped in a report command
with a redirection error, so no database was written.

The early sign-off run on the scan database failed ``exceptions``: two
``set_max_delay`` lines had their reason two lines above them.

Fixes that followed: the report redirection, one reason comment right above
each exception, chains that never end on a synchronizer's first stage, and
``PARK_DEPTH`` 16 (see ``place-c``).
