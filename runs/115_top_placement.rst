=====================================================
Run 115: top placement converged at a density of 0.80
=====================================================

Run 115 repeated run 114 from placement with the flow of commit 8fc8ac5:
the placement density is 0.80 again and both global placements take a
maximum step coefficient of 1.02 in place of the placer's 1.04. It ran on
12 threads to global route, and stops there in this hand-off.

A trial of the first global placement alone at 0.80 and 1.02 converged to
an overflow of 0.10 in 1,089 iterations, where every trial of run 114
diverged at about 0.2. A trial at a coefficient of 1.00 (and a minimum of
0.95) was still at an overflow of 0.70 after 1,330 iterations and was
stopped.

The figures of runs 114 and 115 are listed in the following table, setup
at SS and hold at FF.

======================================== ================ ================
Figure                                   Run 114          Run 115
======================================== ================ ================
Density, maximum step coefficient        0.90, 1.04       0.80, 1.02
Global placements                        both diverged,   both converged
                                         back to 0.152    (1,089 and 1,028
                                         and 0.148        iterations)
Legalization, mean and largest move      0.8 um, 29.8 um  0.3 um, 13.2 um
Cells in the window of run 114's route   301 um2 (86%)    234 um2 (67%)
hotspot, of about 350 um2 of free rows
Setup, hold after placement (ideal)      -98.4, -0.4 ps   -41.1, -1.1 ps
Mean flop clock arrival after the tree   478.5 ps         502.0 ps
Partition gates after the tree, target   239.7 to 251.1,  261.8 to 273.6,
                                         235.9 ps         259.4 ps
Hold buffers after the tree              7,357            7,775
Setup, hold after the tree               -37.1, +8.4 ps   +7.1, +13.4 ps
Global route: extra iterations, wire     4, 553,287 um    3, 511,015 um
Setup, hold before global route repair   -36.4, -2.2 ps   -15.8, -6.0 ps
Setup, hold after global route repair    -56.6, +13.8 ps  +10.5, +13.9 ps
Overflow after global route              0                0
======================================== ================ ================

The worst path after placement was the insert unit's ECC, from
``u_insert.word_data[117]`` to ``u_insert.word_check[7]`` (-41.1 ps), and
then the ring's register read-back. After the global route's repair (248
more hold buffers), setup and hold are met at SS and FF on the global
route's estimate, and the database is ready for detailed routing. The
picture ``exm_place.png`` shows run 115's placement.
