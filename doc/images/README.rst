Pictures
========

Generated files, committed as made and not edited:

- ``layout.png`` and ``layout_clock.png``: ``make block-eco`` (``scripts/layout_picture.tcl``) from
  the DEF of the block mask ECO e02, made at commit ``165d77c`` on e01.
- ``layout_e02.png``: ``make block-eco`` (``scripts/block_picture.py``) from the same DEF and the
  ECO's list of added cells, which it draws in red.
- ``ir_map_e02.png`` and ``ir_margin_map_e02.png``: ``make signoff-figures`` on the whole sign-off
  run blk1 of e02, as below.
- ``ir_map.png`` and ``ir_margin_map.png``: ``make signoff-figures`` (``scripts/signoff_figures``)
  from the voltage files of the whole sign-off run eco1 of e01, before the block mask. The margin map shows the drop at
  1.25 times virus power, which is exactly the virus drop times 1.25 since the static solve is
  linear in current.
- ``ir_margin_map_r10.png``: the same margin map from the sign-off run full6 of the base r10,
  before the ECO.
- ``layout_g125.png``: ``make g125`` (``scripts/block_picture.py``) from the final DEF of the
  1.25 GHz grade's run g03, made at commit ``6999c68``, with its LVT and SLVT cells in red.
- ``ir_margin_map_g125.png``: ``make signoff-figures`` on the whole sign-off run g03 of the grade,
  as above, with the SRAM power taken at 1.25 GHz.
- ``layout_m01.png``: ``make metal-eco`` (``scripts/block_picture.py``) from the DEF of the
  metal-only ECO m01, made with the scripts of commit ``d7276c0`` (run met1), with the 1,908
  unused spare cells in red and the 12 that revision 1.2 uses in blue; the ties are not drawn.
- ``layout_p01.png``: ``make recover-eco`` (``scripts/block_picture.py``) from the DEF of the scan
  and hold recovery p01, made at commit ``7bd120a`` with the fill joined as in ``2ef146f``, with
  the 2,113 flops whose SI link changed in blue and the 144 hold buffers that stay on chain links
  in red.
- ``layout_c02.png``: ``make column`` (``scripts/block_picture.py``) from the final DEF of the
  column derivative's layout c02, made at commit ``e263ea9`` (run col2), with its 2,124 spare
  cells in red.
- ``ir_margin_map_c02.png``: ``make signoff-figures`` on the whole sign-off run col2 of c02, as
  above.
- ``placed_c02.png``: ``make column-place-picture`` (``scripts/block_picture.py``) from the placed
  DEF of c02, with the 684 fenced cells of the ingress units and replay queues in red; it serves
  as the placement density map of the derivative.
