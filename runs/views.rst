.. --------------------------------------------------------------
.. views.rst    Hand-off views of both levels and their check
.. --------------------------------------------------------------

========================
Hand-off Views and Check
========================

The block ``vesoul_eq`` is handed over with its merged GDS, an L-shaped
LEF abstract, Liberty timing models at three corners, the routed
netlists, parasitics and stand-alone SDC files, and the partition
``eq_branch`` with the views that the top was routed on. ``make views``
writes them into ``build/views`` from the final routed layouts, and
``make check-views`` reads each one back in the router's timer and
compares the model with the flat timing of the routed top. How each file
is made is given in section 5 of the integration notes. The run below
was made on 2026-12-24 from an empty ``build/views``, on the final
layouts of 04:34 (partition) and 05:56 (top).

---------------------
1. Views and run time
---------------------

The steps of ``make views`` and their time on four threads are given in
the following table. The whole target took 3 min 33 s.

+-----------------------------------+----------------------------------------+--------------------+
| Step                              | Files                                  | Time               |
+===================================+========================================+====================+
| partition views and layout        | ``eq_branch.gds``, ``.lef``, ``.v``,   | copies             |
|                                   | ``eq_branch_CORNER.lib``, ``.spef``    |                    |
+-----------------------------------+----------------------------------------+--------------------+
| partition SDC, 2 modes, 3 corners | ``eq_branch_MODE_CORNER.sdc``          | 0.9 to 1.1 s each  |
+-----------------------------------+----------------------------------------+--------------------+
| merged GDS, checked by cell       | ``vesoul_eq.gds``                      | 2 min 4 s          |
+-----------------------------------+----------------------------------------+--------------------+
| LEF abstract and L outline        | ``vesoul_eq.lef``                      | 1.0 s and 9 s      |
+-----------------------------------+----------------------------------------+--------------------+
| typical extraction                | ``vesoul_eq_typ.spef``                 | 5.3 s              |
+-----------------------------------+----------------------------------------+--------------------+
| top SDC, 2 modes, 3 corners       | ``vesoul_eq_MODE_CORNER.sdc``          | 1.6 to 2.3 s each  |
+-----------------------------------+----------------------------------------+--------------------+
| Liberty models, one corner a      | ``vesoul_eq_CORNER.lib``               | 17.8 to 18.1 s     |
| session                           |                                        | each               |
+-----------------------------------+----------------------------------------+--------------------+

The slow and fast parasitics of the top are copies of those of the
timing checks, so the typical one is the only extraction of the run. The
three files hold the same resistances and capacitances in another order,
because the extraction has one rules file for every corner. The merge
step found the partition and both SRAM types equal to their own GDS, and
counted 4 partitions, 18 SRAMs of 512x64 and 2 of 512x32 in the top. Two
subcells that both SRAM types contain (``RSC_IHPSG13_CDLYX1`` and
``RM_IHPSG13_1P_COLCTRL2``) differ between the kit's two files on the
prBoundary marker (189/4) alone, and the merged file holds the 512x64
copies. The LEF step wrote 293 signal pins, 47 of them below the notch,
56 VDD and 55 VSS straps, and an L of 12,586,179 um2.

The partition's final database no longer exists, because a placement run
at 08:31 made its results folder anew. Its SDC files are therefore
evaluated on its routed DEF, which was written with the same layout.

--------
2. Check
--------

The check was run as follows, after the views, and passed in 53 s (read
back 1 s, port arcs 10 s, SDC sessions 40 s).

::

    make views
    make check-views

The model holds the 5% OCV derates in its input checks and none in its
clock-to-output arcs. Both the flat top and the harness that holds the
model are therefore timed with the derates of the hand-off SDC and without
uncertainty, at zero input slew and the SDC's 10 fF load, with a zero
delay on every timed port. The worst difference of each kind of arc,
model less flat, is given in the following table, in ns.

+--------+----------------+------+------------+-------------------+-----------+-----------+
| Corner | Arc            | Arcs | Worst      | Port              | Flat      | Model     |
+========+================+======+============+===================+===========+===========+
| slow   | setup          | 166  | +0.0111    | ``apb_paddr[4]``  | 3.0905    | 3.1016    |
+--------+----------------+------+------------+-------------------+-----------+-----------+
| slow   | hold           | 166  | -0.0001    | ``fft3_data[6]``  | 2.3532    | 2.3531    |
+--------+----------------+------+------------+-------------------+-----------+-----------+
| slow   | clock to       | 99   | +0.0080    | ``dm_i[2]``       | 6.4497    | 6.4577    |
|        | output, late   |      |            |                   |           |           |
+--------+----------------+------+------------+-------------------+-----------+-----------+
| slow   | clock to       | 99   | -0.0024    | ``scan_out[13]``  | 4.6851    | 4.6827    |
|        | output, early  |      |            |                   |           |           |
+--------+----------------+------+------------+-------------------+-----------+-----------+
| fast   | setup          | 166  | +0.0057    | ``apb_paddr[4]``  | 1.2398    | 1.2455    |
+--------+----------------+------+------------+-------------------+-----------+-----------+
| fast   | hold           | 166  | +0.0001    | ``apb_paddr[1]``  | -0.1317   | -0.1316   |
+--------+----------------+------+------------+-------------------+-----------+-----------+
| fast   | clock to       | 99   | +0.0021    | ``dm_q[7]``       | 2.6774    | 2.6795    |
|        | output, late   |      |            |                   |           |           |
+--------+----------------+------+------------+-------------------+-----------+-----------+
| fast   | clock to       | 99   | -0.0012    | ``scan_out[11]``  | 2.1781    | 2.1769    |
|        | output, early  |      |            |                   |           |           |
+--------+----------------+------+------------+-------------------+-----------+-----------+

The tolerance is 20 ps, under half of the 50 ps hold uncertainty, so that
no model error within it can use up the hold margin that the chip sets.
Every one of the 166 timed inputs has a setup and a hold arc and every
one of the 99 timed outputs a late and an early clock-to-output arc, on
both sides. The 21 inputs that drive nothing have no arc on either side.

The hand-off SDC files give the same slack as the committed SDC. For each
level, mode and corner the worst and total slack and the worst setup and
hold slack of every port were compared, with a tolerance of 10 ps. Every
difference was 0.0000 ns. The worst slack of the top under both is given
in the following table, in ns, with the partitions timed by their views.

+-------+--------+------------+-----------+
| Mode  | Corner | Setup WNS  | Hold WNS  |
+=======+========+============+===========+
| func  | slow   | +0.2707    | +0.2109   |
+-------+--------+------------+-----------+
| func  | typ    | +2.1379    | +0.1168   |
+-------+--------+------------+-----------+
| func  | fast   | +2.9722    | +0.0540   |
+-------+--------+------------+-----------+
| shift | slow   | +20.1721   | +0.2109   |
+-------+--------+------------+-----------+
| shift | typ    | +21.4406   | +0.1167   |
+-------+--------+------------+-----------+
| shift | fast   | +22.1851   | +0.0540   |
+-------+--------+------------+-----------+

These figures use the timing checks' parasitics, not the sign-off's own
extraction, so they are not the sign-off slack.

The read-back linked the two netlists on the kit's cells (160,067
instances), read both LEFs, found the 293 ports of the top in its LEF and
in each of its three models, and the partition's ports in each of its
three views. Every loaded net of the flat top was annotated at both
corners.

----------------------------
3. Failing on a damaged view
----------------------------

A copy of the views with symbolic links to the built files was given one
damaged file, the fast model without the hold arc of ``fft0_valid``. The
check failed on it as follows::

    make check-views CHECK_VIEWS_DIR=build/h_views/bad CHECK_VIEWS_OUT=build/h_views/bad_check

    Result: FAIL
      model_fast: no hold arc at fft0_valid in build/h_views/bad_check/model_fast.txt
    check-views: FAIL
    make: *** [mk/views.mk:236: check-views] Error 1

A second copy had the slow func SDC with the late input budget of
``dm_ready`` changed from 3.0 to 2.9 ns. The check failed on it as
follows::

    make check-views CHECK_VIEWS_DIR=build/h_views/bad_sdc CHECK_VIEWS_OUT=build/h_views/bad_sdc_check

    Result: FAIL
      vesoul_eq_func_slow: dm_ready max differs by +0.1000 ns (0.4999 against 0.3999)
    check-views: FAIL
    make: *** [mk/views.mk:236: check-views] Error 1

The read-back step alone, given the router's abstract before it is cut
to the L (``build/views/work/vesoul_eq_raw.lef``) in place of the LEF,
failed as follows (first lines)::

    FAIL vesoul_eq.lef has no OVERLAP shape
    FAIL vesoul_eq.lef: Metal1 is blocked at 1821.48 1850.28
    FAIL vesoul_eq.lef: Metal2 is blocked at 1821.48 1850.28

----------------------------
4. Problems found on the way
----------------------------

The first comparison timed the flat top without derates against a model
written with them. Every input check of the model came out 0.06 to
0.32 ns larger, while the clock-to-output arcs agreed within 8 ps. A model
written without derates agreed with that flat run within 10.6 ps, which
showed that the model writer keeps the session's derates in the input
checks and leaves them out of the clock-to-output arcs. The models keep
the derates, because the input checks cannot be derated afterwards, and
the check now times both sides with the SDC's derates. The integration
notes state that the chip must apply the same derates to the model. The
worst differences at the slow corner are given in the following table.

+-------------------------------------------+---------------------------+------------------+
| Comparison                                | Worst input check         | Worst clock to   |
|                                           |                           | output           |
+===========================================+===========================+==================+
| derated model, flat without derates       | +0.323 ns, ``dm_ready``   | +0.008 ns        |
+-------------------------------------------+---------------------------+------------------+
| model without derates, flat without       | +0.011 ns                 | +0.008 ns        |
| derates                                   |                           |                  |
+-------------------------------------------+---------------------------+------------------+
| derated model, flat with derates (kept)   | +0.011 ns,                | +0.008 ns        |
|                                           | ``apb_paddr[4]``          |                  |
+-------------------------------------------+---------------------------+------------------+

The first SDC was one file for each mode, evaluated with all three
corners loaded, so that the timer picked the register nearest the mean at
every corner at once. Its port slacks differed from the committed SDC's
by up to +0.150 ns (``scan_out[0]``, func, slow) and by 28 ps on the FFT
inputs, against the tolerance of 10 ps. The register
nearest the mean differs from corner to corner, and an output's slack is
credited with the clock path that it shares with the reference register.
Each corner now has an SDC of its own, evaluated in a session of that
corner alone as sign-off does it, and every difference is zero. The same
first run also failed to read the fast SDC, because ``write_sdc`` had
named the slow cell library in ``set_driving_cell``, which a file of its
own corner avoids.

The first GDS check replaced each macro by its own GDS and compared the
flattened cells layer by layer. It took 16 minutes and stopped on the
prBoundary difference of the shared SRAM subcells. It was replaced by the
comparison of every cell's own shapes and instances, which takes about
2 minutes and reports the marker layer apart.

--------------
5. Not checked
--------------

* DRC and LVS were not run on the hand-off GDS, and the GDS is not read
  by the timer. It is the flow's merged stream, compared cell by cell with
  the partition's and the kit's GDS.
* The LEF was not tried in a chip floorplan, with a block in the notch
  and wires to the demapper pins.
* The typical model was read back but not compared with flat timing.
  There is no model in ``shift``, and the recovery arcs of ``eq_rst_n``
  and ``presetn`` are not compared.
* The model was compared at zero input slew and 10 fF on every output
  only. Its tables at other slews and loads were not compared.
* The writer leaves out path exceptions with ``-to``, among them the
  bounds between ``eq_clk`` and ``pclk``. No timed data port has an arc
  to the other clock in the models, so none is lost at the ports.
* The partition's views were copied as the top was routed on them, and
  were not compared with the partition's flat timing here.
