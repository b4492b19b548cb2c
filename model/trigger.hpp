// Trigger types, dead time and rate cap in free-running mode
#pragma once

#include <cstdint>
#include <vector>

enum TriggerType { type_electron = 1, type_cluster = 2, type_random = 4, type_forced = 8 };

// Register defaults of the host map
struct TriggerSettings {
    int enable = 0;
    int cluster_prescale = 1000;
    int random_divider = 1;
    uint32_t random_seed = 1;
    int random_match = 1;
    int dead_time = 5;
    int rate_cap_accepts = 32;
    int rate_cap_window = 4000;
    int pps_period = 10000000;
};

struct TriggerInput {
    int electron_count = 0;
    bool has_candidate = false;
    bool force = false;
};

struct TriggerDecision {
    int fired = 0;
    int mask = 0;
    bool vetoed = false;
    bool accept = false;
    bool dead_time_busy = false;
    bool rate_cap_busy = false;
    int word = 0;
};

int decision_word(int mask, bool accept, int electron_count, int board_crossing);

// The run is in Running from crossing 0, so only dead time and the rate cap
// raise busy. Link vetoes other than the sync crossing are not modelled.
class FreeRunningTrigger {
public:
    explicit FreeRunningTrigger(const TriggerSettings &settings);

    TriggerDecision step(const TriggerInput &input);

private:
    TriggerSettings settings_;
    uint64_t crossing_ = 0;
    int board_crossing_ = 0;
    int prescale_count_ = 0;
    int divider_count_ = 0;
    uint32_t lfsr_;
    bool force_pending_ = false;
    bool accepted_before_ = false;
    uint64_t dead_until_ = 0;
    std::vector<uint64_t> accept_times_;
    std::vector<bool> accept_valid_;
    int oldest_ = 0;
};
