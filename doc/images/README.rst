Pictures
========

Generated files, committed as made and not edited:

- ``layout.png`` and ``layout_clock.png``: ``make final`` (``scripts/layout_picture.tcl``) from the
  final DEF of run r10, built at commit ``00ffc2d``.
- ``ir_map.png`` and ``ir_margin_map.png``: ``make signoff-figures`` (``scripts/signoff_figures``)
  from the voltage files of the whole sign-off run full6 of that layout. The margin map shows the
  drop at 1.25 times virus power, which is exactly the virus drop times 1.25 since the static
  solve is linear in current.
