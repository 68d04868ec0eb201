Pictures
========

These pictures are generated files. ``make congestion-top`` draws the global
router's overflow of the top over its macros with ``scripts/congestion_map.py``,
from the congestion report and the database of a failed global route. Red marks
horizontal overflow and blue vertical, and the die's height is drawn three times
its scale.
