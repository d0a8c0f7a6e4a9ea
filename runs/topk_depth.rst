Choice of TOPK_DEPTH (P3 to P5)
===============================

The size target counts the partition's cells as placed, so each allowed depth was placed with the same flow,
from the same RTL with only the parameter changed. P4 was placed twice, from two checkouts 35 minutes apart,
and gave the same count both times.

=====  =======  ================  ==============  ===========  =================
run    depth    synthesis cells   placed cells    WNS (ps)     from 25,000
=====  =======  ================  ==============  ===========  =================
P4     6        23,534            23,562          -35.3        -1,438
P5     7        26,444            26,009          +23.8        +1,009
P3     8        29,684            29,474          +10.7        +4,474
=====  =======  ================  ==============  ===========  =================

Depth 7 is nearest 25,000, so ``TOPK_DEPTH`` is 7 (commit c01d3d2). A response on the export bus is then five
beats with the last entry slot zero, and the merge's candidate list holds 56 entries. The count is compared again
at the first routed run, where hold buffers at the macro inputs are added.

P4's worst path ran from the memory test's ``marching`` register through the write-data select into a top-k
macro's ``wd_in`` (-35.3 ps). Placement spread differs between depths, and the same path had slack at depths 7
and 8. We did not pursue it, since depth 7 was chosen.
