Pictures
========

Generated files, committed as made and not edited:

- ``layout.png`` and ``layout_clock.png``: ``make ir-eco`` (``scripts/layout_picture.tcl``) from
  the DEF of the drop ECO e01, made at commit ``9ee76a1`` on the base r10 (commit ``00ffc2d``).
- ``ir_map.png`` and ``ir_margin_map.png``: ``make signoff-figures`` (``scripts/signoff_figures``)
  from the voltage files of the whole sign-off run eco1 of e01. The margin map shows the drop at
  1.25 times virus power, which is exactly the virus drop times 1.25 since the static solve is
  linear in current.
- ``ir_margin_map_r10.png``: the same margin map from the sign-off run full6 of the base r10,
  before the ECO.
