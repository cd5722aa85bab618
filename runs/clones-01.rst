Cloning reports on the delivered layouts of release 1.6
========================================================

Run clones-01 gives the cloning report of every delivered layout of release
1.6 with its comparison placement: ``make DESIGN=<level> report-clones`` for
``gcr``, ``gcr16``, ``gcr_lp`` and ``gcr_fast``, at commit ``dec39a0``, on
the final databases in ``build/<level>``, two levels side by side at 8
threads each. The earlier comparison folders were moved aside first, so
that each placement without copies ran anew.

The fault
---------

In rev3-02 the placement without copies (``clones-before``) ran without the
level's name, so the common configuration kept ``gcr``'s settings on every
level. ``gcr16`` kept ten lane groups against the four regions of its
floorplan and stopped in ``flow/place.tcl``::

  Error: place.tcl, 23 invalid command name "NULL": a call before this one found nothing

``gcr_fast`` completed, but with no read register placement, a repair
margin of 0.0 ns in place of its 0.6 ns, its SRAM reads not set aside and
the common constraints' folder, so its figure of 1.111 ns did not come from
the flow that placed its delivered layout. The make rule now calls the
layout tool through the same environment as every other layout step
(``layout_run`` in the make include of the flow).

Each placement log shows its own settings
-----------------------------------------

Apart from folder names and file digests, each comparison log holds the
same lines as the delivered layout's placement log (``build/<level>/3_place.log``
against ``build/<level>-noclone/3_place.log``, numbers masked), and differs
from rev3-02's comparison log where the level's settings differ from
``gcr``'s:

* ``gcr16``: the placement completes, with the four lane group regions of
  its floorplan (``Region name: lane_group_0`` to ``lane_group_3``, as in its
  delivered log; rev3-02's run had stopped at the fifth).
* ``gcr_fast``: ``read registers: 232 placed in front of their SRAM pins``,
  as in its delivered log, and timing repair at its own margin (7 endpoints
  repaired, as in the delivered log); rev3-02's run had neither.
* ``gcr_lp`` and ``gcr``: the same lines as before, and the same figures
  (``gcr_lp``'s own settings do not touch placement).

Summary
-------

"Single" is the worst slack of a register's paths after the placement's
repair with every broadcast register left single; "copied" is the same with
the copies, from the delivered placement. "Final" is the worst slack over
the registers and their copies on the final database (``6_final_clones.rpt``,
with the layout tool's own extraction of the routed wires). Slow corner, ns.

============  =========  ===============  ======  ============  ============  ============
Level         Registers  Copied (copies)  Copies  Worst single  Worst copied  Worst final
============  =========  ===============  ======  ============  ============  ============
``gcr``              48               31     484         1.659         2.795         2.607
``gcr16``            48               22     176         2.400         2.607         1.856
``gcr_lp``           48               31     478         1.817         2.735         2.662
``gcr_fast``         48               31     489         2.199         2.410         1.869
============  =========  ===============  ======  ============  ============  ============

``gcr`` and ``gcr_lp`` read as in rev3-02. ``gcr_fast``'s worst single
slack is 2.199 ns, not 1.111 ns, now that its placement runs with its own
settings. ``gcr16`` has its first comparison: 2.400 ns single against
2.607 ns copied.

On ``gcr16`` and ``gcr_fast`` the worst copied figure lies on a register
that the flow did not copy (copy count 1): ``gcr16``'s
``u_filter.shadow_lane[3]`` at 2.607 ns (2.884 ns single, -0.277 ns) and
``gcr_fast``'s ``u_filter.shadow_lane[5]`` at 2.410 ns (2.629 ns single,
-0.219 ns). For such a register the difference is only that of two
placements. Over the copied registers alone the worst slack is 4.640 ns
(``gcr16``), 2.891 ns (``gcr_fast``), 3.249 ns (``gcr``) and 3.302 ns
(``gcr_lp``).

Delivered layouts unchanged
---------------------------

The report runs read the final databases and add the comparison folders;
no stage of a delivered layout ran again (the stages are stamped by content,
and no input of theirs changed). After the runs, each final DEF's digest
equals its release 1.6 record (``rev3/``, ``gcr16/``, ``gcr_lp/`` and
``gcr_fast/release-1.6.sha256``)::

  gcr       173c1a7f373e3f8b...  as recorded
  gcr16     28bd53e341feab16...  as recorded
  gcr_lp    5ace3371ac3ec0d2...  as recorded
  gcr_fast  287226e1bbb5053b...  as recorded

Tables
------

Each table is the level's ``build/<level>/3_place_clones_gain.rpt`` as
written by ``flow/compare_clones.py``: the fanout of the single register
after repair (buffers count as loads), its worst slack, the number of
registers it became (1: not copied), their worst slack, and the gain.

``gcr``
~~~~~~~

::

  register                                             fanout  single ns  copies  copied ns    gain ns
  u_filter.lane_select[0]$_DFF_PN0_                         2      1.659      40      5.154      3.495
  u_filter.lane_select[6]$_DFF_PN0_                         3      1.691      40      5.003      3.312
  u_filter.lane_select[1]$_DFF_PN0_                         3      1.789      40      5.548      3.759
  u_filter.lane_select[5]$_DFF_PN0_                         4      1.983      40      5.807      3.824
  u_filter.lane_select[2]$_DFF_PN0_                         2      2.001      40      5.382      3.381
  u_filter.lane_select[7]$_DFF_PN0_                         3      2.007      40      5.362      3.355
  u_filter.lane_select[3]$_DFF_PN0_                         2      2.131      40      5.227      3.096
  u_filter.shadow_value[4]$_DFFE_PN0P_                      5      2.407      13      3.249      0.842
  u_filter.lane_select[4]$_DFF_PN0_                         1      2.408      40      5.690      3.282
  u_filter.shadow_lane[5]$_DFFE_PN0P_                       6      2.487       1      2.795      0.308
  u_filter.shadow_all$_DFF_PN0_                             2      2.531       2      3.273      0.742
  u_filter.shadow_lane[4]$_DFFE_PN0P_                       6      2.586       1      2.861      0.275
  u_filter.shadow_lane[2]$_DFFE_PN0P_                       8      2.608       1      2.847      0.239
  u_filter.shadow_lane[0]$_DFFE_PN0P_                       7      2.676       1      2.925      0.249
  u_filter.shadow_position[1]$_DFF_PN0_                     4      2.677       2      3.737      1.060
  u_filter.shadow_lane[3]$_DFFE_PN0P_                       8      2.714       1      3.004      0.290
  u_filter.shadow_lane[1]$_DFFE_PN0P_                       7      2.720       1      2.993      0.273
  u_filter.shadow_value[9]$_DFFE_PN0P_                      1      2.735      12      4.905      2.170
  u_filter.shadow_value[1]$_DFFE_PN0P_                      1      2.752      13      4.193      1.441
  u_filter.shadow_position[0]$_DFF_PN0_                     6      2.819       2      3.807      0.988
  u_filter.shadow_position[6]$_DFF_PN0_                     6      2.856       2      3.964      1.108
  u_filter.shadow_position[3]$_DFF_PN0_                     4      2.862       2      3.891      1.029
  u_filter.shadow_value[10]$_DFFE_PN0P_                     1      2.917      13      5.660      2.743
  u_filter.shadow_position[2]$_DFF_PN0_                     3      2.924       2      4.213      1.289
  u_filter.shadow_position[5]$_DFF_PN0_                     7      2.954       2      3.967      1.013
  u_filter.shadow_position[7]$_DFF_PN0_                     6      3.031       2      3.986      0.955
  u_filter.shadow_value[11]$_DFFE_PN0P_                     2      3.077      13      5.393      2.316
  u_filter.shadow_position[4]$_DFF_PN0_                     3      3.084       2      3.694      0.610
  u_filter.shadow_value[2]$_DFFE_PN0P_                      1      3.184      12      4.869      1.685
  u_filter.shadow_value[5]$_DFFE_PN0P_                      1      3.202      13      5.402      2.200
  u_filter.shadow_value[3]$_DFFE_PN0P_                      1      3.267      13      5.083      1.816
  u_filter.shadow_value[12]$_DFFE_PN0P_                     1      3.393      13      4.196      0.803
  u_filter.shadow_value[8]$_DFFE_PN0P_                      6      3.511      12      5.190      1.679
  u_filter.shadow_value[0]$_DFFE_PN0P_                      2      3.534      13      5.459      1.925
  u_filter.shadow_value[6]$_DFFE_PN0P_                      1      3.560      12      3.919      0.359
  u_filter.shadow_value[13]$_DFFE_PN0P_                     1      3.686      12      4.936      1.250
  u_filter.shadow_value[7]$_DFFE_PN0P_                      3      3.977      13      5.567      1.590
  u_filter.broadcast_sample[5]$_DFFE_PN0P_                  4      7.691       1      7.697      0.006
  u_filter.broadcast_sample[6]$_DFFE_PN0P_                  4      7.717       1      7.728      0.011
  u_filter.broadcast_sample[4]$_DFFE_PN0P_                  4      7.719       1      7.732      0.013
  u_filter.broadcast_sample[9]$_DFFE_PN0P_                  4      7.729       1      7.731      0.002
  u_filter.broadcast_sample[0]$_DFFE_PN0P_                  4      7.757       1      7.745     -0.012
  u_filter.broadcast_sample[2]$_DFFE_PN0P_                  4      7.765       1      7.778      0.013
  u_filter.broadcast_sample[7]$_DFFE_PN0P_                  4      7.769       1      7.774      0.005
  u_filter.broadcast_sample[1]$_DFFE_PN0P_                  4      7.772       1      7.770     -0.002
  u_filter.broadcast_sample[3]$_DFFE_PN0P_                  4      7.780       1      7.784      0.004
  u_filter.broadcast_sample[8]$_DFFE_PN0P_                  4      7.786       1      7.787      0.001
  u_filter.bank_swap$_DFF_PN0_                              2      8.286       1      8.286      0.000
  worst: 1.659 ns single, 2.795 ns copied

``gcr16``
~~~~~~~~~

::

  register                                             fanout  single ns  copies  copied ns    gain ns
  u_filter.lane_select[4]$_DFF_PN0_                         2      2.400      16      4.930      2.530
  u_filter.lane_select[0]$_DFF_PN0_                         2      2.426      16      4.714      2.288
  u_filter.lane_select[5]$_DFF_PN0_                         2      2.433      16      5.174      2.741
  u_filter.lane_select[6]$_DFF_PN0_                         1      2.436      16      4.640      2.204
  u_filter.shadow_value[13]$_DFFE_PN0P_                     1      2.486       5      6.126      3.640
  u_filter.lane_select[3]$_DFF_PN0_                         1      2.555      16      4.820      2.265
  u_filter.lane_select[2]$_DFF_PN0_                         1      2.583      16      5.020      2.437
  u_filter.shadow_position[7]$_DFF_PN0_                     4      2.767       1      2.890      0.123
  u_filter.shadow_lane[1]$_DFFE_PN0P_                       6      2.787       1      2.822      0.035
  u_filter.shadow_lane[0]$_DFFE_PN0P_                       7      2.789       1      2.829      0.040
  u_filter.shadow_value[9]$_DFFE_PN0P_                      3      2.798       5      5.932      3.134
  u_filter.shadow_lane[4]$_DFFE_PN0P_                       6      2.821       1      2.859      0.038
  u_filter.shadow_lane[5]$_DFFE_PN0P_                       6      2.860       1      2.898      0.038
  u_filter.shadow_lane[3]$_DFFE_PN0P_                       6      2.884       1      2.607     -0.277
  u_filter.shadow_all$_DFF_PN0_                             6      2.913       1      2.817     -0.096
  u_filter.shadow_lane[2]$_DFFE_PN0P_                       6      2.936       1      2.988      0.052
  u_filter.lane_select[7]$_DFF_PN0_                         2      3.114      16      5.397      2.283
  u_filter.shadow_value[6]$_DFFE_PN0P_                      1      3.115       5      5.684      2.569
  u_filter.shadow_position[2]$_DFF_PN0_                     5      3.149       1      3.243      0.094
  u_filter.shadow_value[2]$_DFFE_PN0P_                      1      3.191       5      5.023      1.832
  u_filter.shadow_position[3]$_DFF_PN0_                     3      3.248       1      3.300      0.052
  u_filter.shadow_position[1]$_DFF_PN0_                     3      3.389       1      3.862      0.473
  u_filter.shadow_value[1]$_DFFE_PN0P_                      6      3.429       5      4.780      1.351
  u_filter.shadow_position[6]$_DFF_PN0_                     4      3.447       1      3.464      0.017
  u_filter.shadow_position[0]$_DFF_PN0_                     4      3.525       1      3.611      0.086
  u_filter.shadow_position[5]$_DFF_PN0_                     6      3.569       1      3.457     -0.112
  u_filter.lane_select[1]$_DFF_PN0_                         1      3.575      16      5.486      1.911
  u_filter.shadow_value[4]$_DFFE_PN0P_                      2      3.613       5      5.520      1.907
  u_filter.shadow_position[4]$_DFF_PN0_                     3      3.793       1      3.529     -0.264
  u_filter.shadow_value[7]$_DFFE_PN0P_                      2      3.900       5      4.973      1.073
  u_filter.shadow_value[3]$_DFFE_PN0P_                      1      3.910       5      5.498      1.588
  u_filter.shadow_value[12]$_DFFE_PN0P_                     1      4.071       5      5.327      1.256
  u_filter.shadow_value[0]$_DFFE_PN0P_                      1      4.165       5      5.241      1.076
  u_filter.shadow_value[5]$_DFFE_PN0P_                      6      4.250       5      6.040      1.790
  u_filter.shadow_value[10]$_DFFE_PN0P_                     2      4.390       5      5.855      1.465
  u_filter.shadow_value[11]$_DFFE_PN0P_                     1      4.428       5      5.488      1.060
  u_filter.shadow_value[8]$_DFFE_PN0P_                      1      4.909       5      6.358      1.449
  u_filter.broadcast_sample[4]$_DFFE_PN0P_                  4      7.646       1      7.648      0.002
  u_filter.broadcast_sample[7]$_DFFE_PN0P_                  4      7.671       1      7.669     -0.002
  u_filter.broadcast_sample[5]$_DFFE_PN0P_                  4      7.706       1      7.711      0.005
  u_filter.broadcast_sample[8]$_DFFE_PN0P_                  4      7.712       1      7.718      0.006
  u_filter.broadcast_sample[3]$_DFFE_PN0P_                  4      7.718       1      7.710     -0.008
  u_filter.broadcast_sample[1]$_DFFE_PN0P_                  4      7.719       1      7.715     -0.004
  u_filter.broadcast_sample[6]$_DFFE_PN0P_                  4      7.734       1      7.746      0.012
  u_filter.broadcast_sample[0]$_DFFE_PN0P_                  4      7.736       1      7.738      0.002
  u_filter.broadcast_sample[2]$_DFFE_PN0P_                  4      7.736       1      7.737      0.001
  u_filter.broadcast_sample[9]$_DFFE_PN0P_                  4      7.772       1      7.782      0.010
  u_filter.bank_swap$_DFF_PN0_                              2      8.277       1      8.276     -0.001
  worst: 2.400 ns single, 2.607 ns copied

``gcr_lp``
~~~~~~~~~~

::

  register                                             fanout  single ns  copies  copied ns    gain ns
  u_filter.lane_select[3]$_DFF_PN0_                         2      1.817      40      5.163      3.346
  u_filter.shadow_lane[1]$_DFFE_PN0P_                       6      2.037       1      2.735      0.698
  u_filter.shadow_lane[0]$_DFFE_PN0P_                       6      2.056       1      2.768      0.712
  u_filter.shadow_position[7]$_DFF_PN0_                     6      2.095       2      3.834      1.739
  u_filter.shadow_lane[2]$_DFFE_PN0P_                       6      2.096       1      2.773      0.677
  u_filter.shadow_lane[3]$_DFFE_PN0P_                       6      2.102       1      2.780      0.678
  u_filter.lane_select[5]$_DFF_PN0_                         4      2.156      40      5.580      3.424
  u_filter.lane_select[7]$_DFF_PN0_                         2      2.261      40      5.355      3.094
  u_filter.shadow_lane[4]$_DFFE_PN0P_                       6      2.267       1      3.004      0.737
  u_filter.shadow_lane[5]$_DFFE_PN0P_                       6      2.311       1      3.028      0.717
  u_filter.lane_select[4]$_DFF_PN0_                         1      2.454      40      5.120      2.666
  u_filter.shadow_value[5]$_DFFE_PN0P_                      1      2.467      12      4.802      2.335
  u_filter.lane_select[6]$_DFF_PN0_                         2      2.506      40      5.352      2.846
  u_filter.shadow_value[9]$_DFFE_PN0P_                      3      2.519      12      4.934      2.415
  u_filter.shadow_value[6]$_DFFE_PN0P_                      5      2.528      12      4.456      1.928
  u_filter.shadow_position[5]$_DFF_PN0_                     4      2.721       2      3.805      1.084
  u_filter.shadow_all$_DFF_PN0_                             4      2.724       2      3.302      0.578
  u_filter.shadow_position[1]$_DFF_PN0_                     6      2.729       2      3.887      1.158
  u_filter.lane_select[1]$_DFF_PN0_                         3      2.747      40      5.347      2.600
  u_filter.shadow_position[6]$_DFF_PN0_                     3      2.845       2      3.717      0.872
  u_filter.lane_select[0]$_DFF_PN0_                         1      2.907      40      5.538      2.631
  u_filter.shadow_value[3]$_DFFE_PN0P_                      1      2.955      12      4.753      1.798
  u_filter.shadow_position[0]$_DFF_PN0_                     4      2.957       2      4.495      1.538
  u_filter.shadow_position[2]$_DFF_PN0_                     6      3.062       2      3.910      0.848
  u_filter.shadow_position[3]$_DFF_PN0_                     4      3.115       2      3.758      0.643
  u_filter.shadow_value[0]$_DFFE_PN0P_                      3      3.128      13      5.577      2.449
  u_filter.lane_select[2]$_DFF_PN0_                         2      3.137      40      5.585      2.448
  u_filter.shadow_value[13]$_DFFE_PN0P_                     1      3.250      12      3.815      0.565
  u_filter.shadow_position[4]$_DFF_PN0_                     2      3.281       2      4.113      0.832
  u_filter.shadow_value[10]$_DFFE_PN0P_                     2      3.346      12      5.496      2.150
  u_filter.shadow_value[4]$_DFFE_PN0P_                      1      3.390      12      5.344      1.954
  u_filter.shadow_value[2]$_DFFE_PN0P_                      1      3.518      12      4.810      1.292
  u_filter.shadow_value[8]$_DFFE_PN0P_                      3      3.704      13      4.655      0.951
  u_filter.shadow_value[7]$_DFFE_PN0P_                      1      4.085      12      4.846      0.761
  u_filter.shadow_value[12]$_DFFE_PN0P_                     3      4.133      12      5.164      1.031
  u_filter.shadow_value[11]$_DFFE_PN0P_                     3      4.298      12      4.410      0.112
  u_filter.shadow_value[1]$_DFFE_PN0P_                      2      4.365      13      5.127      0.762
  u_filter.broadcast_sample[2]$_DFF_PN0_                    3      7.071       1      7.050     -0.021
  u_filter.broadcast_sample[4]$_DFF_PN0_                    3      7.457       1      7.485      0.028
  u_filter.broadcast_sample[3]$_DFF_PN0_                    3      7.485       1      7.485      0.000
  u_filter.broadcast_sample[0]$_DFF_PN0_                    3      7.568       1      7.570      0.002
  u_filter.broadcast_sample[5]$_DFF_PN0_                    3      7.582       1      7.587      0.005
  u_filter.broadcast_sample[9]$_DFF_PN0_                    3      7.700       1      7.702      0.002
  u_filter.broadcast_sample[1]$_DFF_PN0_                    3      7.705       1      7.704     -0.001
  u_filter.broadcast_sample[8]$_DFF_PN0_                    3      7.713       1      7.717      0.004
  u_filter.broadcast_sample[7]$_DFF_PN0_                    3      7.764       1      7.766      0.002
  u_filter.broadcast_sample[6]$_DFF_PN0_                    3      7.824       1      7.828      0.004
  u_filter.bank_swap$_DFF_PN0_                              2      8.291       1      8.293      0.002
  worst: 1.817 ns single, 2.735 ns copied

``gcr_fast``
~~~~~~~~~~~~

::

  register                                             fanout  single ns  copies  copied ns    gain ns
  u_filter.lane_select[2]$_DFF_PN0_                         1      2.199      40      4.536      2.337
  u_filter.lane_select[7]$_DFF_PN0_                         1      2.216      40      4.787      2.571
  u_filter.lane_select[6]$_DFF_PN0_                         2      2.378      40      4.550      2.172
  u_filter.shadow_position[6]$_DFF_PN0_                     3      2.566       2      2.985      0.419
  u_filter.lane_select[4]$_DFF_PN0_                         1      2.612      40      4.694      2.082
  u_filter.lane_select[1]$_DFF_PN0_                         3      2.614      40      4.665      2.051
  u_filter.shadow_lane[5]$_DFFE_PN0P_                       5      2.629       1      2.410     -0.219
  u_filter.lane_select[3]$_DFF_PN0_                         2      2.661      40      4.849      2.188
  u_filter.shadow_lane[3]$_DFFE_PN0P_                       7      2.667       1      2.671      0.004
  u_filter.shadow_lane[4]$_DFFE_PN0P_                       5      2.670       1      2.450     -0.220
  u_filter.shadow_lane[0]$_DFFE_PN0P_                       8      2.678       1      2.662     -0.016
  u_filter.shadow_lane[1]$_DFFE_PN0P_                       8      2.692       1      2.693      0.001
  u_filter.lane_select[5]$_DFF_PN0_                         2      2.725      40      4.481      1.756
  u_filter.shadow_lane[2]$_DFFE_PN0P_                       7      2.739       1      2.690     -0.049
  u_filter.lane_select[0]$_DFF_PN0_                         1      2.792      40      4.480      1.688
  u_filter.shadow_position[7]$_DFF_PN0_                     6      2.799       2      3.123      0.324
  u_filter.shadow_all$_DFF_PN0_                             6      2.815       2      2.891      0.076
  u_filter.shadow_position[4]$_DFF_PN0_                     4      2.818       2      3.235      0.417
  u_filter.shadow_value[0]$_DFFE_PN0P_                      1      2.854      13      4.371      1.517
  u_filter.shadow_value[3]$_DFFE_PN0P_                      3      2.909      13      3.212      0.303
  u_filter.shadow_position[2]$_DFF_PN0_                     2      2.940       2      3.353      0.413
  u_filter.shadow_value[11]$_DFFE_PN0P_                     5      2.951      13      3.693      0.742
  u_filter.shadow_position[5]$_DFF_PN0_                     3      3.019       2      3.162      0.143
  u_filter.shadow_position[0]$_DFF_PN0_                     6      3.020       2      3.519      0.499
  u_filter.shadow_value[7]$_DFFE_PN0P_                      1      3.026      13      4.454      1.428
  u_filter.shadow_value[5]$_DFFE_PN0P_                      6      3.037      13      4.497      1.460
  u_filter.shadow_position[3]$_DFF_PN0_                     2      3.046       2      3.303      0.257
  u_filter.shadow_value[9]$_DFFE_PN0P_                      2      3.070      13      4.074      1.004
  u_filter.shadow_value[1]$_DFFE_PN0P_                      2      3.118      13      4.519      1.401
  u_filter.shadow_value[4]$_DFFE_PN0P_                      3      3.145      13      4.028      0.883
  u_filter.shadow_position[1]$_DFF_PN0_                     5      3.220       2      3.251      0.031
  u_filter.shadow_value[2]$_DFFE_PN0P_                      2      3.266      13      4.485      1.219
  u_filter.shadow_value[6]$_DFFE_PN0P_                      3      3.398      13      4.703      1.305
  u_filter.shadow_value[10]$_DFFE_PN0P_                     1      3.459      13      5.011      1.552
  u_filter.shadow_value[12]$_DFFE_PN0P_                     3      3.565      13      4.235      0.670
  u_filter.shadow_value[13]$_DFFE_PN0P_                     3      3.624      13      4.219      0.595
  u_filter.shadow_value[8]$_DFFE_PN0P_                      1      3.709      13      4.463      0.754
  u_filter.broadcast_sample[1]$_DFF_PN0_                    3      6.616       1      6.619      0.003
  u_filter.broadcast_sample[0]$_DFF_PN0_                    3      6.763       1      6.735     -0.028
  u_filter.broadcast_sample[4]$_DFF_PN0_                    3      6.800       1      6.794     -0.006
  u_filter.broadcast_sample[3]$_DFF_PN0_                    3      6.821       1      6.827      0.006
  u_filter.broadcast_sample[5]$_DFF_PN0_                    3      6.842       1      6.848      0.006
  u_filter.broadcast_sample[2]$_DFF_PN0_                    3      6.846       1      6.863      0.017
  u_filter.broadcast_sample[9]$_DFF_PN0_                    3      6.947       1      6.939     -0.008
  u_filter.broadcast_sample[8]$_DFF_PN0_                    3      6.967       1      6.960     -0.007
  u_filter.broadcast_sample[7]$_DFF_PN0_                    3      6.988       1      7.005      0.017
  u_filter.broadcast_sample[6]$_DFF_PN0_                    3      6.994       1      6.990     -0.004
  u_filter.bank_swap$_DFF_PN0_                              2      7.494       1      7.494      0.000
  worst: 2.199 ns single, 2.410 ns copied
