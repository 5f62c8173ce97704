Supply maps
===========

These pictures are drawn by ``scripts/current_density.py`` (``make check-em``) from
the whole sign-off runs of both levels on the layouts of commit 4381a69. The
current density is scaled to 1.25 times the workload and shown against 0.42 of
the LEF DC limit; white marks a segment above it.
