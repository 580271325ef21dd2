Third rebuild of the base, and the change order on it
=====================================================

The machine was shut down at about 07:40 on 2026-12-22 while the change order was routing on the second rebuild
(runs/second_rebuild.rst), and the build cache went with it. The base was rebuilt from an empty build folder with
the flow of commit 0aa2c89 (the second rebuild's flow with nothing changed in a stage's inputs), to build the
change order, its sign-off and the views on it.

``make final`` started at 09:18 on an idle machine (15 cores, 47 GB and a 24 GB swap file).
