.. --------------------------------------------------------------
.. power_corners.rst    Power of the routed levels at three corners
.. --------------------------------------------------------------

==================================
Power at the Slow and Fast Corners
==================================

The sign-off measures the power of each level at the typical corner only,
25.5 mW for the partition and 134.5 mW for the block, with the activity of
the testbench's workload test. ``make power-corners`` measures both levels at
the slow and fast corners from the same activity. Each session reads the
routed netlists, the parasitics that the timing checks extracted from the
final layouts, the cell and SRAM libraries of the corner and the committed
SDC in ``func``, and then the activity file that the sign-off's power check
wrote for that level. The top is read flat, with each of the four partition
copies on the partition's netlist, parasitics and activity. A session fails
on a missing input, on a loaded net without parasitics, and when more than
2% of the driver pins find no activity.

------
1. Run
------

The run was made on 2026-12-24 in the build of the release run of commit
``fa0d5c8`` (run record Release 1.0), after its whole sign-offs, on the
inputs of that build: the routed netlists of both levels, the slow and fast
parasitics that the timing checks extracted from the final layouts, the
typical parasitics of the views, and the activity files that the whole
sign-off's power check wrote for each level. The command was as follows.
The typical corner was added to compare the script with the sign-off.

::

    make power-corners POWER_CORNERS="slow fast typ" THREADS=4

It took 7 min 54 s on four threads, beside the release sign-off of the top.
The reports are ``build/h_power/LEVEL_CORNER.txt``. Every driver pin of both
levels found its activity (27,974 in the partition, 162,444 in the flat
top), and every session passed. The end of the top's fast report reads::

    activity   562974 pins, 0 of 162444 driver pins without activity (0.00 %)
    own                        27.478       13.280       0.0225       40.781
    srams                       0.343        0.000       0.0028        0.346
    u_branch0                  20.768       11.439       0.0120       32.219
    ...
    total                                                            172.796
    Result: pass

----------
2. Results
----------

The power of each level is given in the following table, in mW. The top's
own part holds its logic and its four SRAMs, and the block is the top with
its four partition copies.

+--------+------------------+---------------+-----------------+---------+-------------------+
| Corner | ``eq_branch``    | Partition's   | Top's own part  | Block   | Block leakage     |
|        |                  | SRAMs         |                 |         |                   |
+========+==================+===============+=================+=========+===================+
| slow   | 21.28            | 0.41          | 26.64           | 111.76  | 0.19              |
+--------+------------------+---------------+-----------------+---------+-------------------+
| typ    | 26.20            | 0.50          | 32.96           | 137.75  | 0.04              |
+--------+------------------+---------------+-----------------+---------+-------------------+
| fast   | 32.93            | 0.70          | 41.13           | 172.80  | 0.09              |
+--------+------------------+---------------+-----------------+---------+-------------------+

The four copies in the flat top agree with the partition alone within
0.01 mW at each corner, because they take the same activity. The slow and
fast figures are estimates. Their parasitics are the nominal extraction,
where the sign-off scales the capacitance by 1.12 at the slow corner and
0.88 at the fast one, and the activity is that of the typical workload run.

-------------------------------
3. Comparison with the Sign-off
-------------------------------

At the typical corner the script and the sign-off compare as given in the
following table, in mW. The sign-off's top counts each partition with the
25.5 mW of its own run.

+---------------------------+-------------+-------------+-------------+
| Figure                    | Sign-off    | Script      | Difference  |
+===========================+=============+=============+=============+
| Partition, internal       | 17.24       | 17.24       | 0.0 %       |
+---------------------------+-------------+-------------+-------------+
| Partition, switching      | 8.25        | 8.96        | +8.5 %      |
+---------------------------+-------------+-------------+-------------+
| Partition, total          | 25.50       | 26.20       | +2.8 %      |
+---------------------------+-------------+-------------+-------------+
| Top's own part            | 32.52       | 32.96       | +1.4 %      |
+---------------------------+-------------+-------------+-------------+
| Block                     | 134.52      | 137.75      | +2.4 %      |
+---------------------------+-------------+-------------+-------------+

The internal power agrees, and the switching power is 8.5% higher on the
project's extraction, which the timing checks and the views also use.

The script was first run in the router's own timer, which reads the same
commands. Its figures for the partition came out about 20% below, most of it
in the internal power of the flops (12.39 against 17.24 mW at the typical
corner). Two flops of the sign-off's instance table show it, as given in the
following table.

+-----------------------------------------+----------------+----------------+----------------+
| Figure (typical corner)                 | Router's timer | OpenSTA        | Sign-off       |
+=========================================+================+================+================+
| ``fft_data_q[0]$_DFF_PP0_``, internal   | 5.840 uW       | 7.931 uW       | 7.934 uW       |
+-----------------------------------------+----------------+----------------+----------------+
| ``u_rx1.rdata[23]$_DFFE_PP0P_``,        | 3.254 uW       | 5.807 uW       | 5.810 uW       |
| internal                                |                |                |                |
+-----------------------------------------+----------------+----------------+----------------+
| Partition, slow                         | 16.92 mW       | 21.28 mW       |                |
+-----------------------------------------+----------------+----------------+----------------+
| Partition, typical                      | 20.80 mW       | 26.20 mW       | 25.50 mW       |
+-----------------------------------------+----------------+----------------+----------------+
| Partition, fast                         | 26.10 mW       | 32.93 mW       |                |
+-----------------------------------------+----------------+----------------+----------------+

The slews agreed between the two timers, and the router's switching power
was 6% lower (8.40 against 8.96 mW). The cause inside the router's timer was
not traced. The make target therefore runs the
script in OpenSTA (``sta``), which needs no LEF to link the netlists.

In the flat top OpenSTA counts the nets that cross into a partition
copy as partly annotated, because each is read in two parts, one from the
top's parasitics and one from the partition's. The script accepts exactly
these nets and fails on any other net without parasitics. The routed
netlists hold no antenna diodes, so the 82 diodes of the partition and the
808 of the top are missing with their pin load, as in the flat timing.

-----------------
4. Failing inputs
-----------------

The target was run twice on a bad input, on the partition alone, as given
in the following table. Both runs exited 2 from make.

+----------------------------------------------+------------------------------------------------+
| Command                                      | Result                                         |
+==============================================+================================================+
| ``make power-corners POWER_LEVELS=eq_branch  | "21649 of 27974 driver pins without activity   |
| POWER_CORNERS=slow POWER_ACTIVITY_eq_branch= | (77.39 %)", Result: FAIL, with 36.8 mW         |
| .../signoff/vesoul_eq/activity/activity.tcl``| reported                                       |
| (the top's activity)                         |                                                |
+----------------------------------------------+------------------------------------------------+
| ``make power-corners POWER_LEVELS=eq_branch  | "power_corners.tcl: .../no_activity.tcl is     |
| POWER_CORNERS=fast POWER_ACTIVITY_eq_branch= | missing"                                       |
| .../no_activity.tcl`` (no such file)         |                                                |
+----------------------------------------------+------------------------------------------------+

The first shows why the share of matched driver pins is checked: the wrong
activity still matched 15,064 pins by name and gave a figure 73% above the
right one. Both runs wrote to ``build/h_power/bad``.

--------------
5. Not checked
--------------

The activity comes from a simulation without cell delays, so glitch power is
left out, and it was not simulated again at the slow or fast corner. Only
``func`` was measured. The scaled capacitance of the sign-off's slow and fast
corners was not applied. No IR analysis was run at the slow or fast corner.
The four partition copies take one activity file, so any difference between
the branches' data is not seen.
