r06: first detailed routes of the clock-tree database
=====================================================

Two detailed routes of the repaired global-route database of r05 (scripts of commit 90ba94e,
6 threads each) were started side by side. The router's first iteration grew to about 25 GB
each, and the kernel stopped one of them for lack of memory at 20% of the first iteration::

   Out of memory: Killed process 25403 (openroad.bin) total-vm:26349392kB, anon-rss:25452692kB

The other went on alone at about 26 GB::

   Completing 30% with 7615 violations.
   elapsed time = 00:13:33, memory = 25943.64 (MB).
   Completing 40% with 7615 violations.
   elapsed time = 00:20:46, memory = 25815.41 (MB).

On this machine (47 GB) only one detailed route of this design can run at a time. The first
iteration of an earlier trial on an older placement took 32 minutes and left 30,223 markers
for the repair iterations, and a complete route therefore takes well over an hour.

When this was written, the end of detailed routing, antennas, fill, the GDS and extraction
had not been reached.
