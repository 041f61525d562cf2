Release 2.6 base layers
=======================

``base.sha256`` holds the SHA-256 of the final DEFs of the four levels of
release 2.6, as ``make def-hashes`` wrote them on the release build. A later
metal-only change on these base layers rebuilds them from the release commit
and compares them with ``make def-hashes-check``, which fails on any
difference, before its change is made. The slices' hashes equal releases 2.3
to 2.5's.
