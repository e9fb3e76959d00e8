"""Rectangles as (x0, y0, x1, y1) tuples, in any one unit."""


def clip(rect, box):
    x0, y0, x1, y1 = max(rect[0], box[0]), max(rect[1], box[1]), min(rect[2], box[2]), min(rect[3], box[3])
    return (x0, y0, x1, y1) if x0 < x1 and y0 < y1 else None


def bloat(rect, amount):
    return (rect[0] - amount, rect[1] - amount, rect[2] + amount, rect[3] + amount)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def _merged(intervals):
    merged = []
    for low, high in sorted(intervals):
        if merged and low <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    return merged


def _slabs(rects):
    """Vertical slabs between every x edge, each with the merged y intervals of the rectangles across it."""
    edges = sorted({x for rect in rects for x in (rect[0], rect[2])})
    for left, right in zip(edges, edges[1:]):
        across = [(rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right]
        yield left, right, _merged(across)


def area(rects):
    """Area of the union."""
    return sum((right - left) * sum(high - low for low, high in spans) for left, right, spans in _slabs(rects))


def subtract(box, cuts):
    """The box less the cuts, as disjoint rectangles; neighbouring slabs with the same gaps are joined."""
    cuts = [part for part in (clip(cut, box) for cut in cuts) if part]
    pieces = []
    open_runs = {}
    for left, right, spans in _slabs([box] + cuts) if cuts else [(box[0], box[2], [])]:
        taken = [span for span in _merged([(c[1], c[3]) for c in cuts if c[0] <= left and c[2] >= right])]
        gaps = []
        low = box[1]
        for start, end in taken:
            if start > low:
                gaps.append((low, start))
            low = max(low, end)
        if low < box[3]:
            gaps.append((low, box[3]))
        runs = {}
        for gap in gaps:
            runs[gap] = open_runs.pop(gap, left)
        for (low, high), start in open_runs.items():
            pieces.append((start, low, left, high))
        open_runs = runs
    for (low, high), start in open_runs.items():
        pieces.append((start, low, box[2], high))
    return sorted(pieces)
