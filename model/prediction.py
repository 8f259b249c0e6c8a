LOW = -2048
HIGH = 2047
TOP = "top"
LEFT = "left"


def saturate(value):
    return max(LOW, min(HIGH, value))


def effective_quant(quant):
    return quant if quant else 1


def dc_step(quant):
    if quant <= 2:
        return 2 * quant
    if quant <= 4:
        return 8
    return quant // 2 + 6


def ac_step(quant):
    return 2 * quant - 1


def inverse(step):
    return ((1 << 18) + step // 2) // step


def rescale(value, neighbour_step, own_step):
    return (value * neighbour_step * inverse(own_step) + 0x20000) >> 18


def scale_dc(value, neighbour_quant, quant):
    if neighbour_quant == quant:
        return value
    return rescale(value, dc_step(neighbour_quant), dc_step(quant))


def scale_ac(value, neighbour_quant, quant):
    if neighbour_quant == quant:
        return value
    return rescale(value, ac_step(neighbour_quant), ac_step(quant))


def choose_direction(left_dc, corner_dc, top_dc):
    """Direction and predicted DC from scaled neighbour DCs, None where unavailable."""
    if left_dc is not None and top_dc is not None:
        corner = corner_dc if corner_dc is not None else 0
        if abs(corner - left_dc) < abs(corner - top_dc):
            return TOP, top_dc
        return LEFT, left_dc
    if top_dc is not None:
        return TOP, top_dc
    if left_dc is not None:
        return LEFT, left_dc
    return LEFT, 0
