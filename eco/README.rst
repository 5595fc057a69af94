ECO eco1
========

The ECO ``eco1`` added the interrupt enables ``CTRL.IRQ_BIST`` and
``CTRL.IRQ_ERR`` and the sticky bit ``STATUS.BIST_END`` to release 1.5's
routed top, as release 1.6. The RTL, the testbench and the gating bench have
held the change since release 1.7, whose top is laid out again from them, so
nothing here is built or tested any more.

The files ran at commit ca8e2f7 from the places they had there: the patches
in ``eco/``, the stage scripts and ``eco1.mk`` in ``flow/brachium/``,
``brachium-eco1.json`` in ``designs/`` and the sign-off configurations in
``signoff/``. ``runs/026-eco1.rst`` records the ECO run.
