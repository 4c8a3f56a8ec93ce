"""Register port map and memory test."""

from hylia import regs
from hylia.fields import RP_BIST_CTRL, RP_BIST_FAIL0, RP_BIST_FAIL1, RP_BIST_STATUS, RP_CONTROL, RP_ID, RP_SCRATCH


def test_reset_values_and_map():
    port = regs.RegisterPort(8)
    assert port.read(RP_ID) == 0x4859_0108
    assert regs.RegisterPort(6).read(RP_ID) == 0x4859_0106
    assert port.read(RP_CONTROL) == 0x3
    assert port.read(RP_BIST_CTRL) == 0
    assert port.read(RP_BIST_STATUS) == 0
    assert port.read(0x7) == 0 and port.read(0xFFF) == 0


def test_writes():
    port = regs.RegisterPort()
    port.write(RP_SCRATCH, 0xDEADBEEF)
    port.write(RP_CONTROL, 0xFFFF_FFFE)
    port.write(RP_ID, 0)
    port.write(0x123, 5)
    assert port.read(RP_SCRATCH) == 0xDEADBEEF
    assert port.read(RP_CONTROL) == 0x2 and not port.fusion_en and port.move_elim_en
    assert port.read(RP_ID) == 0x4859_0108
    port.reset()
    assert port.read(RP_CONTROL) == 0x3 and port.read(RP_SCRATCH) == 0


def test_bist_outcomes():
    port = regs.RegisterPort()
    port.write(RP_BIST_CTRL, 1)
    assert port.read(RP_BIST_STATUS) == regs.BUSY
    port.write(RP_BIST_CTRL, 1)
    assert port.read(RP_BIST_STATUS) == regs.BUSY | regs.REFUSED
    port.bist_result(core_empty=False)
    assert port.read(RP_BIST_STATUS) == regs.REFUSED
    port.write(RP_BIST_CTRL, 1)
    macros = [regs.Macro() for _ in range(34)]
    macros[33] = regs.Macro(stuck_bit=27, stuck_value=1)
    port.bist_result(core_empty=True, fails=regs.march(macros))
    assert port.read(RP_BIST_STATUS) == regs.DONE | regs.FAIL
    assert port.read(RP_BIST_FAIL0) == 0 and port.read(RP_BIST_FAIL1) == 0b10
    port.write(RP_BIST_CTRL, 1, core_reset=True)
    assert port.read(RP_BIST_STATUS, core_reset=True) & (regs.REFUSED | regs.CORE_RESET) == regs.REFUSED | regs.CORE_RESET
    port.write(RP_BIST_CTRL, 1)
    port.core_reset_seen()
    assert port.read(RP_BIST_STATUS) == regs.REFUSED


def test_march_flags_exactly_the_stuck_macro():
    assert regs.march_operations() == 640
    for macro in (0, 12, 25, 26, 33):
        for value in (0, 1):
            macros = [regs.Macro() for _ in range(34)]
            macros[macro] = regs.Macro(stuck_bit=macro % 28, stuck_value=value)
            fails = regs.march(macros)
            assert fails == [int(n == macro) for n in range(34)]
            assert all(word == 0 for m in macros if m.stuck_bit is None for word in m.words)
