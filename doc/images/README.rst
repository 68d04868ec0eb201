Pictures
========

These pictures are generated files. ``make image-slice`` and ``make image-top``
draw them from each level's placed DEF, and ``make image-slice-routed`` and
``make image-top-routed`` from the routed one, with ``flow/scripts/save_image.tcl``.
The spare cells are marked in green.
