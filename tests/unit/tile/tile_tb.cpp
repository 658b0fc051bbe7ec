// ===========================================================================
// tile_tb.cpp : cycle driver of dmr_tile from a stimulus file
// ===========================================================================

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <memory>

#include "Vdmr_tile.h"
#include "verilated.h"

// One stimulus line per clock, all fields in hex:
//   rst_n col_valid col_x flags col_data sconf_data enable thresh gain
// with flags = row0 | brow_last << 1 | stripe_last << 2.
// Output lines, with the clock in decimal:
//   P clock data flags   (flags = last | sof << 1 | eos << 2)
//   B clock index conf

static void set_column(Vdmr_tile& tile, const char* hex)
{
    size_t length = std::strlen(hex);
    for (int word = 0; word < 3; word++) {
        uint32_t value = 0;
        for (int digit = 0; digit < 8; digit++) {
            int position = static_cast<int>(length) - 1 - (word * 8 + digit);
            if (position < 0) {
                continue;
            }
            char c = hex[position];
            uint32_t nibble = c <= '9' ? c - '0' : (c | 0x20) - 'a' + 10;
            value |= nibble << (4 * digit);
        }
        tile.col_data[word] = value;
    }
}

int main(int argc, char** argv)
{
    if (argc != 3) {
        std::fprintf(stderr, "usage: %s STIMULUS OUTPUT\n", argv[0]);
        return 2;
    }
    FILE* input = std::fopen(argv[1], "r");
    FILE* output = std::fopen(argv[2], "w");
    if (!input || !output) {
        std::perror("tile_tb");
        return 2;
    }

    auto context = std::make_unique<VerilatedContext>();
    context->randReset(2);
    auto tile = std::make_unique<Vdmr_tile>(context.get());

    // Random start state, then the clocks of the file
    tile->clk = 0;
    tile->scan_en = 0;
    tile->scan_in = 0;
    tile->eval();

    unsigned rst_n, valid, x, flags, enable, thresh, gain;
    unsigned long sconf;
    char data[64];
    uint64_t clock = 0;
    while (std::fscanf(input, "%x %x %x %x %63s %lx %x %x %x", &rst_n, &valid, &x, &flags, data, &sconf,
                       &enable, &thresh, &gain) == 9) {
        tile->rst_n = rst_n;
        tile->col_valid = valid;
        tile->col_x = x;
        tile->col_row0 = flags & 1;
        tile->col_brow_last = (flags >> 1) & 1;
        tile->col_stripe_last = (flags >> 2) & 1;
        set_column(*tile, data);
        tile->sconf_data = static_cast<uint32_t>(sconf);
        tile->ctl_enable = enable;
        tile->ctl_thresh = thresh;
        tile->ctl_gain = gain;
        tile->eval();

        if (tile->pix_valid) {
            unsigned out_flags = tile->pix_last | tile->pix_sof << 1 | tile->pix_eos << 2;
            std::fprintf(output, "P %llu %03x %x\n", static_cast<unsigned long long>(clock), tile->pix_data,
                         out_flags);
        }
        if (tile->blk_valid) {
            std::fprintf(output, "B %llu %x %08x\n", static_cast<unsigned long long>(clock), tile->blk_index,
                         tile->blk_conf);
        }
        if (tile->scan_out != 0) {
            std::fprintf(output, "S %llu %02x\n", static_cast<unsigned long long>(clock), tile->scan_out);
        }

        tile->clk = 1;
        tile->eval();
        tile->clk = 0;
        tile->eval();
        clock++;
    }

    tile->final();
    std::fclose(input);
    std::fclose(output);
    return 0;
}
