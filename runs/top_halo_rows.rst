Rows under the halos, and the channel width
===========================================

The floorplan check failed twice on run T1 (die 3,720 x 3,100 um):

::

   FAIL  no cell within the 10 x 10 um halo of a macro (5, such as fanout24306 at u_cov_update.u_cov1.u_macro)
   FAIL  center channel 40.32 um, at most 40

The cells that meet the SRAM pins were placed in the macro placement step,
before the rows were cut around the macros, and a row that holds a placed
cell is not cut (``ODB-0386 ROW_423 contains 35 placed instances and will
not be cut``). Those rows ran on through the halos, and repair buffers landed
5.5 um from an SRAM. The partitions were put on the track grid by rounding
40 um to the nearest track, 39.84 um on the west and 1,880.16 um on the east,
which widened the channel to 40.32 um.

Fixes: the pin cells are placed once the rows are cut (``POST_TAPCELL_TCL``),
and the partitions are rounded outward from the die edge, so each margin is
at least 40 um and the channel at most 40 um (39.36 um from T3 on). Run T3
and every later run pass the check at both levels.
