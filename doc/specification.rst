Specification
=============

The image takes the 100 MS/s complex IF of a dual 12-bit ADC, separates its
64 slots of 1.5625 MHz with a critically sampled polyphase filter bank,
scales and requantizes every slot to 8+8 bits, and keeps about 42 ms of every
slot in two external 1M x 36 synchronous SRAMs. A pool of 14 correlator
engines reads dwells of one slot at a time from on-chip staging buffers. Twelve
engines, in four groups of three, run up to four cold acquisitions at once,
and two engines track up to 64 vehicles. A scheduler loads each engine with a
saved context, a loop processor closes the carrier and code loops of every
track, and a MAC sends timestamped measurements and telemetry over RGMII
gigabit Ethernet. The same port carries register access and raw ADC
snapshots.

The device is an LFE5U-85F-8BG554. The design is written in SystemVerilog,
synthesized with Yosys and placed and routed with nextpnr-ecp5.

.. include:: spec/datapath.rst
.. include:: spec/capture.rst
.. include:: spec/channelizer.rst
.. include:: spec/pool.rst
.. include:: spec/engine_rtl.rst
.. include:: spec/loops.rst
.. include:: spec/scheduler.rst
.. include:: spec/timebase.rst
.. include:: spec/network.rst
.. include:: spec/resets.rst
.. include:: spec/resources.rst
