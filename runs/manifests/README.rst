Release manifests
=================

These files are generated and committed as references for later releases.

``release_1_0_westbury_tile.tsv`` and ``release_1_0_westbury.tsv``
   Digests of release 1.0's hand-off views from release run r2, without the
   date stamps of GDS and SPEF, written by ``eco/view_digest.py --out``.

``release_1_1_westbury.tsv``
   The same for release 1.1's top, from release run r3.

``release_1_1_westbury_pins.def``
   Die area, macros and pins of release 1.1's routed top from release run r3,
   written by ``flow/pins_def.py``. Release 2.0's sign-off holds its ports and
   pin order to this file (``[frozen]`` in ``signoff/westbury_2_0.toml``).

``release_2_0_westbury.tsv`` and ``release_2_0_westbury_pins.def``
   The same two files for release 2.0's compact top, from release run r5.

``release_3_0_westbury_tile.tsv`` and ``release_3_0_westbury.tsv``
   Digests of release 3.0's hand-off views of both levels from release run
   r8, written by ``eco/view_digest.py --out``. The hand-off SDC is one file
   for each mode and corner.

``release_3_1_westbury_tile.tsv`` and ``release_3_1_westbury.tsv``
   Digests of release 3.1's hand-off views of both levels from release run
   r12, written by ``eco/view_digest.py --out``. Release 3.2's tile views
   are compared with the first (``make views-3.2-manifest``) and must be
   the same; its top's views are compared with the second.

``release_3_2_westbury.tsv``
   Digests of release 3.2's top hand-off views from release run r17,
   written by ``eco/view_digest.py --out``. Release 3.2 has no tile views
   of its own: they are release 3.1's.

``release_3_2_1_westbury.tsv``
   Digests of release 3.2.1's top hand-off views from release run r21,
   written by ``eco/view_digest.py --out``. Its tile views are release
   3.1's.
