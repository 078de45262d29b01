Runs
====

``runs.csv`` has one row for each run that decided something: the stage it reached, worst setup slack, total negative
setup slack, worst hold slack, global-route overflow (tracks), the router's violations, the markers that the sign-off
DRC deck judged (the classes that stock blocks also break are not judged), the placed cell area and count, and its
record. ``signoff.csv`` is written by the sign-off command's ``--record`` and holds the figures that later runs are
compared with. ``reports/`` holds the lines of the release run's sign-off reports, and the two pictures show the routed
tile and cluster.

``drop_maps/`` holds the static drop of each rail, level and workload, the cluster after ECO 1 as well, as ``make drop-maps`` draws it from the sign-off
IR runs of the release (``scripts/drop_map.py``), each with its side file giving the colour scale and the worst point.
