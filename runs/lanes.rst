Lane count at the first synthesis
=================================

The plan sets ``AC_LANES`` to the count that brings the synthesized block
nearest 38,000 cells, within the accepted 2 to 8. We synthesized the full RTL
at RTL commit d7ec242 (the last RTL change) with the project's synthesis script
at ss_100C_1v60, changing only the lane parameter of the top. The counts
include the clock gates and ties but no scan flops, taps or clock buffers.

======== ================ =============== ============
Lanes    ``puffin_pred``  Block           Registers
======== ================ =============== ============
2        10,121           35,455          7,799
4        12,386           37,763          7,871
6        13,309           39,090          7,943
8        14,138           39,532          7,979
======== ================ =============== ============

Four lanes give 37,763 cells, 237 below 38,000, so ``AC_LANES`` stays at 4.
A lane costs about 570 cells here, against the 1,600 that the plan assumed,
because the scaler's multiplier is 12 x 24 bits with one operand fixed for a
whole block and the lanes share their rounding and saturation. The
prediction unit is above its planned 9,000 cells by its job slots, top words
and predictor registers, and the other units lie below their plans (the VLC
decoder at 8,017 against 12,000), so the total lands near the target.

The counts by unit at four lanes:

============== ======= ============ ==========
Unit           Cells   Area (um2)   Registers
============== ======= ============ ==========
puffin_apb     239     3,880        107
puffin_bpl     2,714   26,143       406
puffin_win     2,024   18,832       376
puffin_ctl     1,216   15,907       363
puffin_pred    12,386  125,853      2,126
puffin_vlc     8,017   58,238       812
puffin_scan    11,076  152,853      3,677
top level      91      464          4
total          37,763  402,169      7,871
============== ======= ============ ==========

The 2, 6 and 8 lane netlists were made in a scratch folder with a copy of the
synthesis script that passes the parameter. They were not placed.
