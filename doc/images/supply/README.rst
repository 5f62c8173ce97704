Supply maps
===========

These pictures are drawn by ``scripts/current_density.py`` (``make check-em``)
from sign-off's ir runs (``signoff run --only ir``). The top's maps are of its
layout with the Metal5 ties (flow of commit 01a32e0), and the partition's are
of its layout of commit 4381a69, fed at the top's TopVia2 cuts (commit
bca7a90). The current density is scaled to 1.25 times the workload and shown
against 0.42 of the LEF DC limit, and white marks a segment above it. The run
and its figures are in ``runs/current_density.rst``.
