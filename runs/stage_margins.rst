Stage margins against extraction
================================

For each pre-route stage the table gives the setup slack that the 1000 worst ends
of the final layout lose from that stage's estimate to OpenRCX extraction, at the
slow corner, against the margin that the stage keeps.

============  ===========  ===========  ===========  ========  ======
Stage         WNS est.     WNS loss     95% loss     Margin    Result
============  ===========  ===========  ===========  ========  ======
floorplan        116.6 ps      63.4 ps     238.5 ps    100 ps  missed
place             68.0 ps      14.8 ps      66.1 ps     60 ps  missed
cts               52.7 ps      -0.5 ps      35.2 ps     40 ps  met
grt               48.8 ps      -4.4 ps      -0.6 ps     25 ps  met
============  ===========  ===========  ===========  ========  ======
