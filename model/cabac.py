"""Binary arithmetic encoder of ITU-T H.264, clause 9.3.4."""

from tables import CONTEXT_INIT_I, RANGE_TAB_LPS, TRANS_IDX_LPS, TRANS_IDX_MPS

NUM_CONTEXTS = 460
TERMINATE_CTX = 276


def init_context(m, n, slice_qp):
    qp = min(max(slice_qp, 0), 51)
    pre_state = min(max(((m * qp) >> 4) + n, 1), 126)
    if pre_state <= 63:
        return 63 - pre_state, 0
    return pre_state - 64, 1


def init_contexts(slice_qp, table=CONTEXT_INIT_I):
    return [init_context(m, n, slice_qp) for m, n in table]


class ArithmeticEncoder:
    """Encoder state for one slice. Bits go to `out` (a list of 0/1) and every
    bin is appended to `bins` as (kind, value, ctxIdx, label)."""

    def __init__(self, slice_qp, out, bins=None, table=CONTEXT_INIT_I):
        self.state = [list(s) for s in init_contexts(slice_qp, table)]
        self.low = 0
        self.range = 510
        self.first_bit = True
        self.outstanding = 0
        self.out = out
        self.bins = bins if bins is not None else []
        self.label = ''

    # output with outstanding bits
    def put_bit(self, bit):
        if self.first_bit:
            self.first_bit = False
        else:
            self.out.append(bit)
        while self.outstanding > 0:
            self.out.append(1 - bit)
            self.outstanding -= 1

    def renorm(self):
        while self.range < 256:
            if self.low < 256:
                self.put_bit(0)
            elif self.low >= 512:
                self.low -= 512
                self.put_bit(1)
            else:
                self.low -= 256
                self.outstanding += 1
            self.range <<= 1
            self.low <<= 1

    def decision(self, ctx, bin_value):
        self.bins.append(('ctx', bin_value, ctx, self.label))
        state = self.state[ctx]
        p_state, val_mps = state
        range_lps = RANGE_TAB_LPS[p_state][(self.range >> 6) & 3]
        self.range -= range_lps
        if bin_value != val_mps:
            self.low += self.range
            self.range = range_lps
            if p_state == 0:
                state[1] = 1 - val_mps
            state[0] = TRANS_IDX_LPS[p_state]
        else:
            state[0] = TRANS_IDX_MPS[p_state]
        self.renorm()

    def bypass(self, bin_value):
        self.bins.append(('byp', bin_value, -1, self.label))
        self.low <<= 1
        if bin_value:
            self.low += self.range
        if self.low >= 1024:
            self.put_bit(1)
            self.low -= 1024
        elif self.low < 512:
            self.put_bit(0)
        else:
            self.low -= 512
            self.outstanding += 1

    def terminate(self, bin_value):
        self.bins.append(('term', bin_value, TERMINATE_CTX, self.label))
        self.range -= 2
        if bin_value:
            self.low += self.range
            self.flush()
        else:
            self.renorm()

    # The last bit written here is the rbsp_stop_one_bit.
    def flush(self):
        self.range = 2
        self.renorm()
        self.put_bit((self.low >> 9) & 1)
        bits = ((self.low >> 7) & 3) | 1
        self.out.append(bits >> 1)
        self.out.append(bits & 1)
