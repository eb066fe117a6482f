Clock gates in the shift check
==============================

The flow check reads the committed SDC in each mode on the placed database and fails on any finding of
check_setup. In the shift mode the SDC as read leaves most of the design unconstrained. On RTL commit d20ea22,
placed on the upright floorplan::

    Warning: There are 16466 unconstrained endpoints.
      m_axis_tdata[0]
      m_axis_tdata[10]

An ICG whose SE is held at 1 passes no rising edge in OpenSTA. The shift mode holds scan_en, and so every clock
gate's SE, at 1, which leaves the registers behind the 113 clock gates unclocked, and with them every SRAM input,
register and output that they launch. Sign-off times those registers, so the SDC is right and the finding is the
timer's.

The check session therefore holds the SE pins of the clock gates at 0 after reading the shift SDC, so that the
gated clocks propagate as they do in silicon. OpenSTA warns about the override (STA-1521, once a gate), and the
check sets those warnings aside.

=========================  ==========================  ==========
shift check, d20ea22       unconstrained endpoints     verdict
=========================  ==========================  ==========
SDC as read                16,466                      fail
SE of clock gates held 0   0                           pass
=========================  ==========================  ==========
