GDS merge of the register files
===============================

The lane was taken through clock tree, routing, the final report and the GDS
merge to see that the later targets work. The merge stopped::

  [INFO] GDS_ALLOW_EMPTY=fakeram.* fakeregfile.*
  [ERROR] LEF Cell 'fakeregfile_64x64' has no matching GDS/OAS cell. Cell will be empty.
  Command exited with non-zero status 1

Cause
-----

The register files have a LEF and a Liberty view but no layout. The merge
takes ``GDS_ALLOW_EMPTY`` as one regular expression, so the two patterns
separated by a space matched no cell name.

Fix
---

``GDS_ALLOW_EMPTY = fake.*`` in ``flow/common.mk``. The merge then wrote the
lane's GDS (23 MB) with the register files as empty cells::

  [INFO] No orphan cells in the final layout

The routed lane had no router violation (``007_regfile_tracks.rst``). Its
clock tree, routed timing and hold were not examined in this run.
