"""Top reference model"""

FREQ_BITS = 20
SKEW_BITS = 16


def velocity_average(groups, previous):
    """Head velocity from (freq, skew, locked, converter_ready) of each group"""
    chosen = [(freq, skew) for freq, skew, locked, ready in groups if locked and ready]
    if not chosen:
        return previous

    # Divide the sums by the number of groups
    freq = sum(item[0] for item in chosen)
    skew = sum(item[1] for item in chosen)
    count = len(chosen)
    if count == 2:
        freq, skew = freq >> 1, skew >> 1
    elif count == 3:
        freq, skew = (freq * 21845) >> 16, (skew * 21845) >> 16
    elif count == 4:
        freq, skew = freq >> 2, skew >> 2
    return freq, skew


def deskew_rows(streams, offsets, rebase):
    """Rows n = 0, 1, ... with lane T holding symbol n + rebase - offsets[T] of track T"""
    rows = []
    row = 0
    while True:
        value = 0
        for track, stream in enumerate(streams):
            index = row + rebase - offsets[track]
            if index < 0 or index >= len(stream):
                return rows
            value |= (stream[index] & 0xFF) << (8 * track)
        rows.append(value)
        row += 1
