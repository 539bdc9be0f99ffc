Layout pictures
===============

The PNG files here are generated. ``make pictures`` draws each block's ``build/<block>/final.gds``
with ``scripts/layout_picture.py``. ``rast_tile.png`` was drawn from the routed tile of run
rast_tile-5, and ``haro_rast.png`` from the routed top of run haro_rast-5.
