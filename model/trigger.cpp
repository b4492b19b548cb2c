#include "trigger.hpp"

int decision_word(int mask, bool accept, int electron_count, int board_crossing)
{
    int word = 1 | (mask & 0xF) << 1 | (accept ? 1 : 0) << 5 | (electron_count & 3) << 6 |
               (board_crossing & 7) << 8;
    int parity = 0;
    for (int bit = 1; bit <= 10; ++bit)
        parity ^= (word >> bit) & 1;
    return word | parity << 11;
}

FreeRunningTrigger::FreeRunningTrigger(const TriggerSettings &settings)
    : settings_(settings),
      lfsr_(settings.random_seed == 0 ? 1u : settings.random_seed),
      accept_times_(settings.rate_cap_accepts, 0),
      accept_valid_(settings.rate_cap_accepts, false)
{
}

TriggerDecision FreeRunningTrigger::step(const TriggerInput &input)
{
    TriggerDecision decision;
    decision.vetoed = board_crossing_ == 0;

    // Busy from earlier accepts
    decision.dead_time_busy = accepted_before_ && crossing_ <= dead_until_;
    decision.rate_cap_busy = accept_valid_[oldest_] && crossing_ - accept_times_[oldest_] <
                                                           static_cast<uint64_t>(settings_.rate_cap_window);
    bool busy = decision.dead_time_busy || decision.rate_cap_busy;

    // Electron type
    if (input.electron_count >= 1)
        decision.fired |= type_electron;

    // Cluster prescale
    if (!decision.vetoed && input.has_candidate) {
        prescale_count_ = (prescale_count_ + 1) & 0xFFFF;
        if (settings_.cluster_prescale != 0 && prescale_count_ == settings_.cluster_prescale) {
            decision.fired |= type_cluster;
            prescale_count_ = 0;
        }
    }

    // Random generator. We step on vetoed crossings too, and the first step
    // after the load falls on crossing RANDOM_DIVIDER - 1.
    int divider = settings_.random_divider == 0 ? 1 : settings_.random_divider;
    if (++divider_count_ >= divider) {
        divider_count_ = 0;
        uint32_t feedback = (lfsr_ >> 31 ^ lfsr_ >> 21 ^ lfsr_ >> 1 ^ lfsr_) & 1;
        lfsr_ = lfsr_ << 1 | feedback;
        if (static_cast<int>(lfsr_ & 0x1FF) == settings_.random_match)
            decision.fired |= type_random;
    }

    // Host-forced request
    force_pending_ = force_pending_ || input.force;
    if (force_pending_)
        decision.fired |= type_forced;

    // Accept
    decision.mask = decision.fired & settings_.enable;
    decision.accept = decision.mask != 0 && !busy && !decision.vetoed;
    decision.word = decision_word(decision.mask, decision.accept, input.electron_count, board_crossing_);

    if (decision.accept) {
        int dead_time = settings_.dead_time < 5 ? 5 : settings_.dead_time;
        dead_until_ = crossing_ + static_cast<uint64_t>(dead_time);
        accepted_before_ = true;
        accept_times_[oldest_] = crossing_;
        accept_valid_[oldest_] = true;
        oldest_ = (oldest_ + 1) % settings_.rate_cap_accepts;
        force_pending_ = false;
    }

    ++crossing_;
    if (++board_crossing_ >= settings_.pps_period)
        board_crossing_ = 0;
    return decision;
}
