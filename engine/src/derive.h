#pragma once

#include <functional>
#include <vector>

namespace sdp {

struct OrderedAssignment {
  bool feasible = false;
  double cost = 0;
  std::vector<int> start;  // first track of each slice
};

// slices 0..slices-1 in bit order onto tracks 0..tracks-1 in order. span(s, t) is the number of
// consecutive tracks slice s takes when it starts on track t (0 or less: it cannot start there);
// cost(s, t) its cost there. Slice s+1 starts at or after start[s] + span(s, start[s]), and the
// last slice ends at or before track `tracks`. Least total cost; ties go to the earliest starts.
OrderedAssignment assignOrdered(int slices, int tracks,
                                const std::function<int(int, int)>& span,
                                const std::function<double(int, int)>& cost);

}  // namespace sdp
