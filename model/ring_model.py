OP_READ = 0
OP_WRITE = 1
OP_OK = 2
OP_ERROR = 3
STOP_ALL_LANES = 7


def header(op, stop, address):
    return (op << 14) | (stop << 11) | address


class RingStop:
    def __init__(self, stop_id, registers, member=False, last=False):
        self.stop_id = stop_id
        self.registers = registers
        self.member = member
        self.last = last

        # ring side
        self.out = None
        self.aligned = False
        self.position = 0
        self.applying = False
        self.taking = False
        self.op = 0
        self.message_stop = 0
        self.address = 0
        self.data_low = 0
        self.data_high = 0
        self.req = 0
        self.pending = False
        self.refused = False
        self.sending = []
        self.ack_s1 = 0
        self.ack_s2 = 0
        self.down_s1 = 1
        self.down_s2 = 1

        # clk side
        self.core_hold = 1
        self.echo_s1 = 1
        self.echo_s2 = 1
        self.ring_down_s1 = 1
        self.ring_down_s2 = 1
        self.req_s1 = 0
        self.req_s2 = 0
        self.ack = 0
        self.answer_error = 0
        self.answer_data = 0

    def write_data(self):
        return (self.data_high << 16) | self.data_low

    def ring_edge(self, flit, in_reset):
        held = self.down_s2
        self.down_s2 = self.down_s1
        self.down_s1 = self.core_hold

        if in_reset:
            self.out = None
            self.aligned = False
            self.position = 0
            self.req = 0
            self.pending = False
            self.refused = False
            self.sending = []
            self.ack_s1 = 0
            self.ack_s2 = 0
            return

        ack_seen = self.ack_s2
        if held:
            self.ack_s1 = 0
            self.ack_s2 = 0
        else:
            self.ack_s2 = self.ack_s1
            self.ack_s1 = self.ack

        # response: flit 0 goes out at the edge after the acknowledge is seen
        out = None
        launch = self.refused or (self.pending and (held or ack_seen == self.req))
        if launch:
            error = self.refused or held or self.answer_error
            if self.op == OP_WRITE:
                data = self.write_data()
            else:
                data = 0 if self.refused or held else self.answer_data
            out = (1, header(OP_ERROR if error else OP_OK, self.message_stop, self.address))
            self.sending = [(0, data & 0xFFFF), (0, (data >> 16) & 0xFFFF)]
            self.pending = False
        elif self.sending:
            out = self.sending.pop(0)
        self.refused = False

        # incoming flit
        complete = False
        if flit is not None:
            sop, data = flit
            passing = False
            if sop:
                op = data >> 14
                stop = (data >> 11) & 7
                own = op <= OP_WRITE and (stop == self.stop_id or (stop == STOP_ALL_LANES and self.member))
                self.aligned = True
                self.position = 1
                self.applying = own
                self.taking = own and not (stop == STOP_ALL_LANES and not self.last)
                if own:
                    assert not self.pending and not self.sending and out is None, \
                        "message reached stop %d while it was busy" % self.stop_id
                    self.op = op
                    self.message_stop = stop
                    self.address = data & 0x7FF
                passing = not self.taking
            elif self.aligned:
                if self.position == 1:
                    if self.applying:
                        self.data_low = data
                    self.position = 2
                elif self.position == 2:
                    if self.applying:
                        self.data_high = data
                    complete = self.applying
                    self.position = 0
                passing = not self.taking
            if passing:
                assert out is None, "stop %d would merge a response with a passing flit" % self.stop_id
                out = flit
        self.out = out

        # request toggle with the third flit, or an error answer while the clk side is held
        if complete and self.taking:
            self.pending = not held
            self.refused = bool(held)
        if held:
            self.req = 0
        elif complete:
            self.req ^= 1

    def clk_edge(self, in_reset, ring_reset):
        blocked = in_reset or self.core_hold or self.echo_s2 or self.ring_down_s2
        apply = not blocked and self.req_s2 != self.ack
        if apply:
            write = self.op == OP_WRITE
            data = self.write_data()
            error, read_data = self.registers(write, self.address, data)
            self.answer_error = error
            self.answer_data = data if write else read_data

        # the acknowledge is cleared only once the ring side is known to be cleared too
        if self.ring_down_s2 or self.echo_s2:
            self.ack = 0
        elif apply:
            self.ack ^= 1

        # a clk reset is held towards the ring until the ring side has echoed it
        self.core_hold = int(in_reset or (self.core_hold and not self.echo_s2))
        self.echo_s2 = self.echo_s1
        self.echo_s1 = self.down_s2
        self.ring_down_s2 = self.ring_down_s1
        self.ring_down_s1 = ring_reset
        if blocked:
            self.req_s1 = 0
            self.req_s2 = 0
        else:
            self.req_s2 = self.req_s1
            self.req_s1 = self.req


class Host:
    def __init__(self, messages):
        self.messages = sorted(messages, key=lambda message: message[0])
        self.next = 0
        self.sending = []
        self.outstanding = False
        self.after_sop = -1
        self.sent = []

    def ring_cycle(self, cycle, ready, left_flit):
        if self.outstanding and left_flit is not None:
            sop, _ = left_flit
            if sop:
                self.after_sop = 0
            elif self.after_sop >= 0:
                self.after_sop += 1
                if self.after_sop == 2:
                    self.outstanding = False
                    self.after_sop = -1

        # a ring reset loses the response, so the host stops waiting for it
        if not ready:
            self.outstanding = False
            self.after_sop = -1

        if self.sending:
            return self.sending.pop(0)
        if self.next < len(self.messages) and ready and not self.outstanding:
            start, f0, f1, f2 = self.messages[self.next]
            if start <= cycle:
                self.next += 1
                self.outstanding = True
                self.after_sop = -1
                self.sending = [(0, f1), (0, f2)]
                self.sent.append(cycle)
                return (1, f0)
        return None

    def done(self):
        return self.next == len(self.messages) and not self.sending and not self.outstanding
