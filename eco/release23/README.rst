Release 2.3 base layers
=======================

``base.sha256`` holds the SHA-256 of the final DEFs of the four levels of
release 2.3, as ``make def-hashes`` wrote them on the release build. A later
metal-only change on these base layers rebuilds them from the release commit
and compares them with ``make def-hashes-check``, which fails on any
difference, before its change is made.

Release 2.4 laid the tops out again, so the file is checked against a build of
37242e6 with ``make def-hashes-check DEF_HASHES=eco/release23/base.sha256``.
The slices' hashes still hold for the present build.
