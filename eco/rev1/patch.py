# metal revision 1: STATUS saturation flag and revision field

ADDED = ['u_stats.saturated']
CHANGED = ['u_stats.host_rdata[1]', 'u_stats.host_rdata[12]']
ANCHORS = ['u_stats.host_rdata[1]', 'u_stats.slot_event[0]', 'u_stats.slot_event[1]']
SPARE_PATTERN = r'spare_(g\d+)_\w+'

# An existing net tapped from farther than this gets a spare buffer beside its nearest pin, and a spare
# gate output that runs farther than the other gets one beside the gate. The first release of the plan
# tapped a register output 160 um away (250 fF on an sdfrtp_1) and drove 240 um of congested wire from
# an a21oi_1 (3.1 ns at ss).
TAP_LIMIT_UM = 120
DRIVE_LIMIT_UM = 200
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


# gates, inputs first; 'old:R' is the base's next-state net of register R
GATES = [
    {'name': 'set0_n', 'kind': 'a21oi', 'inputs': {'A1': 'event0', 'A2': 'bursts_full0', 'B1': 'lost_carry0'}, 'output': 'set0_n'},
    {'name': 'set1_n', 'kind': 'a21oi', 'inputs': {'A1': 'event1', 'A2': 'bursts_full1', 'B1': 'lost_carry1'}, 'output': 'set1_n'},
    {'name': 'status_read_n', 'kind': 'nand3', 'inputs': {'A': 'register_start', 'B': 'control_page', 'C': 'status_word'}, 'output': 'status_read_n',
     'near': ['u_stats.host_rdata[1]', 'u_stats.host_rdata[12]']},
    {'name': 'status_read', 'kind': 'inv', 'inputs': {'A': 'status_read_n'}, 'output': 'status_read',
     'near': ['u_stats.host_rdata[1]', 'u_stats.host_rdata[12]']},
    {'name': 'rdata1', 'kind': 'mux2', 'inputs': {'A0': 'old:u_stats.host_rdata[1]', 'A1': 'saturated', 'S': 'status_read'}, 'output': 'rdata1'},
    {'name': 'rdata12', 'kind': 'mux2', 'inputs': {'A0': 'old:u_stats.host_rdata[12]', 'A1': 'tie_hi', 'S': 'status_read'}, 'output': 'rdata12'},
    {'name': 'hold_n', 'kind': 'nand2', 'inputs': {'A': 'saturated', 'B': 'status_read_n'}, 'output': 'hold_n'},
    {'name': 'saturated_next', 'kind': 'nand3', 'inputs': {'A': 'set0_n', 'B': 'set1_n', 'C': 'hold_n'}, 'output': 'saturated_next'},
    {'name': 'saturated', 'kind': 'dfrtp', 'inputs': {'D': 'saturated_next'}, 'output': 'saturated', 'register': 'u_stats.saturated'},
]

NEXT_STATE = {
    'u_stats.saturated': 'saturated_next',
    'u_stats.host_rdata[1]': 'rdata1',
    'u_stats.host_rdata[12]': 'rdata12',
}
