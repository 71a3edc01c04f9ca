"""Circular-buffer bit selection."""


def selection_order(buffer, start, ncb):
    """Positions of the non-NULL bits of buffer[0:ncb] in reading order from start."""
    order = [p for p in range(start, ncb) if buffer[p] is not None]
    order += [p for p in range(0, start) if buffer[p] is not None]
    if not order:
        raise ValueError("circular buffer holds only NULLs")
    return order


def select(buffer, start, ncb, e):
    """Walk from start, wrap at ncb, skip NULLs and take e bits."""
    order = selection_order(buffer, start, ncb)
    return [buffer[order[i % len(order)]] for i in range(e)]
