Layout runs
===========

One row for each layout run that decided something. WNS and TNS are setup slack at the SS corner (ideal clock before
the tree), hold at the FF corner where a tree exists. Area is the placed standard-cell area without taps.

=====  ======  ==========  ==========  ========  ========  ========  =========  =========  ===============================
Run    Commit  Stage       WNS (ps)    TNS (ps)  Hold      Overflow  DRC        Area um2   Record
=====  ======  ==========  ==========  ========  ========  ========  =========  =========  ===============================
r01    4abfec9 placement   +48.8       0         not run   not run   not run    4,792      ``r01_trial_placement.rst``
=====  ======  ==========  ==========  ========  ========  ========  =========  =========  ===============================
