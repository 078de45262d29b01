Runs
====

``runs.csv`` has one row for each run that decided something: the stage it reached, worst setup slack, total negative
setup slack, worst hold slack, global-route overflow (tracks), the router's violations, the markers that the sign-off
DRC deck judged (the classes that stock blocks also break are not judged), the placed cell area and count, and its
record. ``signoff.csv`` is written by the sign-off command's ``--record`` and holds the figures that later runs are
compared with. ``reports/`` holds the lines of the sign-off reports of the release runs and of the compact tile's and
cluster's runs. The pictures show the routed tile and cluster of each release (``tile_layout.png`` and
``cluster_layout.png`` for releases 1.0 to 1.2, ``tile_low_power_layout.png`` for release 1.3, and
``tile_compact_layout.png`` and ``cluster_compact_layout.png`` for release 2.0, ``tile_spares_layout.png`` and
``cluster_spares_layout.png`` for release 2.1, and ``cluster_repair_layout.png`` for release 2.1.1's cluster), and ``cluster_compact_bumps.svg`` the
bumps of release 2.0 over its die as placed (``make compact-bump-map``).

``bench_01_capture.rst`` records the capture bench beside the cluster's locked bench, with its runs.

``drop_maps/`` holds the static drop of each rail, level and workload, the cluster after ECO 1 as well, as ``make drop-maps`` draws it from the sign-off
IR runs of the release (``scripts/drop_map.py``), each with its side file giving the colour scale and the worst point.
Release 2.0's maps (``make compact-drop-maps``) cover both bump phases of the cluster.
