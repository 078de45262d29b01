Runs
====

``runs.csv`` has one row for each run that decided something: the stage it reached, worst setup slack, total negative
setup slack, worst hold slack, global-route overflow (tracks), the router's violations, the markers that the sign-off
DRC deck judged (the classes that stock blocks also break are not judged), the placed cell area and count, and its
record. ``signoff.csv`` is written by the sign-off command's ``--record`` and holds the figures that later runs are
compared with. ``reports/`` holds the sign-off reports' lines, and the two pictures show the routed tile and cluster.
