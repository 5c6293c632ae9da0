Sum rate at tensor changes
==========================

The locked goal is a sum rate of at least 0.99 of one sum every 16/``LANES`` cycles.
The workload run of the testbench (``test=workload``, seed 1) gave 1,024 sums in 2,104 cycles with 8 lanes, a rate of 0.973, where 2,068 cycles are the most that the goal allows.

Within a tensor the sums came every two cycles, as they should: 256 sums took 510 cycles.
All 56 lost cycles fell at the three tensor changes, about 19 at each.
At a change the top read one segment table entry every three cycles, and gave the lowest slice both of its segments before the next slice got its first, so slice 3 got its first segment 18 cycles after slice 0.
The four slices give their sums together, so slice 0 stalled until slice 3 had caught up.
A trace of the change from tag 3 to tag 2 shows the segments reaching slices 0 to 3 in pairs three cycles apart:

::

    rseg: 0001@2008 0001@2011 0010@2014 0010@2017 0100@2020 0100@2023 1000@2026 1000@2029
    slice 0: first pop at 2013, stalled from 2023 to 2039; sum_valid low from 2020 to 2038

Fix in the top's chain reader.
Entry reads are pipelined, one a cycle, each for a slice with no read in flight, and a slice that holds no segment goes before one that holds one.
The first read is requested in the cycle that the descriptor data arrives.
The residency control also releases the previous tag in the cycle that the decoder's last beat is registered, one cycle earlier than before.
The slice and its ports did not change.

=============================================  ===========  ===========
figure (bench ``test=workload``, seed 1)       before       after
=============================================  ===========  ===========
window cycles for 1,024 sums                   2,104        2,059
sum rate                                       0.973        0.995
cycles between two tensors' sums               21           6
top cells after synthesis                      33,031       33,401
=============================================  ===========  ===========

All eleven bench runs pass before and after, the refetch latency of the unit bench stays at 7 cycles, and the model tests pass.
Only seed 1 of the workload was measured.
The synthesis estimate of the top still misses the clock by about 20 ps on the ``sum_valid`` output path, as before the change, and the chain reader's own registers keep 184 ps of slack in it.
