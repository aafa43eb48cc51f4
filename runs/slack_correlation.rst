Estimated against extracted slack
=================================

The table compares the setup slack at the slow corner of the 1000 worst
ends of the final layout, as the global route estimate and as OpenRCX
extraction give it. The target is 50.0 ps (5% of the period) on 95% of them.

==============================  ==========  ==========
Figure                          Measured    Target
==============================  ==========  ==========
ends within 50.0 ps                  99.9%         95%
largest difference                 60.9 ps  
worst extracted slack              53.2 ps  
==============================  ==========  ==========
