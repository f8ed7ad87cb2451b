# metal revision 1: STATUS saturation flag and revision field

ADDED = ['u_stats.saturated']
CHANGED = ['u_stats.host_rdata[1]', 'u_stats.host_rdata[12]']
ANCHORS = ['u_stats.host_rdata[1]', 'u_stats.slot_event[0]', 'u_stats.slot_event[1]']
SPARE_PATTERN = r'spare_(g\d+)_\w+'

# An existing net tapped from farther than this gets a spare buffer beside its nearest pin, and a spare
# gate output that runs farther than the other gets a buf_4 beside the gate. The first plans tapped a
# register output 160 um away (250 fF on an sdfrtp_1), drove 240 um of congested wire from an a21oi_1
# (3.1 ns at ss), and 130 um from a nand2_1 (1.13 ns, over the 1.0 ns limit): routed wires in these
# bands run about twice the half perimeter.
TAP_LIMIT_UM = 80
DRIVE_LIMIT_UM = 100

# A driver whose Liberty limit lies under this (the kit's capacitance unit is pF) may take only the
# shorter tap: release 1.3's gate into host_rdata[12] allows 26.6 fF at ss, and 100 um took it to 49 fF.
CAPACITANCE_UNIT_PF = 1.0

# A spare in a gcell that the base's global route fills past this share costs this much distance for
# each point above it: at 118% on met3 the first routing of the plan left a short between the two
# inputs of a nor2 that the router could not clear.
CROWD_FREE_PCT = 90.0
CROWD_UM_PER_PCT = 4.0
WEAK_DRIVER_PF = 0.06
WEAK_TAP_LIMIT_UM = 40
NET_PREFIX = 'rev1_'

# some patterns address the control page, so that the register decode is exercised
HINTS = [
    ('u_ahb_slave.host_addr', 14, [0x3000, 0x3004, 0x3004, 0x3008, 0x3010, 0x3014, 0x3018, 0x301C, 0x1000, 0x2000], 0.6),
]

KINDS = {
    'inv': 'inv_2',
    'nor2': 'nor2_1',
    'nand2': 'nand2_1',
    'nand3': 'nand3_1',
    'a21oi': 'a21oi_1',
    'o21ai': 'o21ai_1',
    'mux2': 'mux2_1',
    'buf': ['buf_4', 'buf_2'],
    'drive': ['buf_4'],
    'dfrtp': 'dfrtp_1',
}


def signals(register, macro, mask):
    """Signals that the gates take from the base, from register and macro values."""
    found = {}
    for pipe in range(2):
        sram = f'u_stats.g_pipe[{pipe}].u_counters.u_sram'
        forward = register('u_stats.slot_forward', pipe)
        base = [(forward & register('u_stats.last_result', 32 * pipe + bit))
                | (~forward & mask & macro(sram, f'dout1[{bit}]')) for bit in range(32)]
        carry = 0
        for bit in range(20):
            burst = register('u_stats.slot_burst', 16 * pipe + bit) if bit < 16 else 0
            carry = (base[bit] & burst) | (carry & (base[bit] ^ burst))
        full = mask
        for bit in range(20, 32):
            full &= base[bit]
        event = register('u_stats.slot_event', pipe)
        found[f'event{pipe}'] = event
        found[f'lost_carry{pipe}'] = event & carry
        found[f'bursts_full{pipe}'] = full

    address = [register('u_ahb_slave.host_addr', bit) for bit in range(14)]
    command = register('u_ahb_slave.host_command', 1)
    low = [value ^ mask for value in address]
    host_busy = register('u_stats.slot_host', 0) | register('u_stats.slot_host', 1)
    host_start = (register('u_stats.u_request_sync.q') & (register('u_stats.host_ack') ^ mask)
                  & (host_busy ^ mask) & register('u_stats.stat_available'))
    counter_access = low[13] & low[1] & low[0] & (command ^ mask)
    control_page = address[13] & address[12] & low[1] & low[0]
    for bit in range(5, 12):
        control_page &= low[bit]
    found['register_start'] = host_start & (counter_access ^ mask)
    found['control_page'] = control_page
    found['status_word'] = address[2] & low[3] & low[4]
    return found


# gates, inputs first; 'old:R' is the base's next-state net of register R, and 'input:R:P' the net on
# pin P of the base's gate that drives that next state
GATES = [
    {'name': 'set0_n', 'kind': 'a21oi', 'inputs': {'A1': 'event0', 'A2': 'bursts_full0', 'B1': 'lost_carry0'}, 'output': 'set0_n'},
    {'name': 'set1_n', 'kind': 'a21oi', 'inputs': {'A1': 'event1', 'A2': 'bursts_full1', 'B1': 'lost_carry1'}, 'output': 'set1_n'},
    {'name': 'status_read_n', 'kind': 'nand3', 'inputs': {'A': 'register_start', 'B': 'control_page', 'C': 'status_word'}, 'output': 'status_read_n',
     'near': ['u_stats.host_rdata[1]', 'u_stats.host_rdata[12]']},
    {'name': 'status_read', 'kind': 'inv', 'inputs': {'A': 'status_read_n'}, 'output': 'status_read',
     'near': ['u_stats.host_rdata[1]', 'u_stats.host_rdata[12]']},
    {'name': 'rdata1', 'kind': 'mux2', 'inputs': {'A0': 'old:u_stats.host_rdata[1]', 'A1': 'saturated', 'S': 'status_read'}, 'output': 'rdata1'},
    # Bit 12 is the revision field's one: 1 on a STATUS load. Its old next state comes from an o21ai_0,
    # which cannot drive the 60 um to the nearest spare (1.3 ns of slew at ss), so the patch gates that
    # gate's B1 input, held low on a STATUS load, which forces its output high.
    {'name': 'rdata12_b1_n', 'kind': 'nand2', 'inputs': {'A': 'input:u_stats.host_rdata[12]:B1', 'B': 'status_read_n'}, 'output': 'rdata12_b1_n'},
    {'name': 'rdata12_b1', 'kind': 'inv', 'inputs': {'A': 'rdata12_b1_n'}, 'output': 'rdata12_b1'},
    {'name': 'hold_n', 'kind': 'nand2', 'inputs': {'A': 'saturated', 'B': 'status_read_n'}, 'output': 'hold_n'},
    {'name': 'saturated_next', 'kind': 'nand3', 'inputs': {'A': 'set0_n', 'B': 'set1_n', 'C': 'hold_n'}, 'output': 'saturated_next'},
    {'name': 'saturated', 'kind': 'dfrtp', 'inputs': {'D': 'saturated_next'}, 'output': 'saturated', 'register': 'u_stats.saturated', 'tree': 'stat'},
]

NEXT_STATE = {
    'u_stats.saturated': 'saturated_next',
    'u_stats.host_rdata[1]': 'rdata1',
    'u_stats.host_rdata[12]': {'B1': 'rdata12_b1'},
}
