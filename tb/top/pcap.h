// ==========================================================================
// pcap.h   Capture file of the frames the unit sends
// ==========================================================================

#pragma once

#include <cstdint>
#include <cstdio>
#include <string>

#include "phy.h"
#include "sim.h"

// Nanosecond pcap, link type 1 (Ethernet), frames without their FCS
struct PcapWriter {
    static const uint32_t MAGIC_NS = 0xA1B23C4D;
    static const uint32_t SNAPLEN = 65535;
    static const uint32_t ETHERNET = 1;

    FILE* file = nullptr;
    long frames = 0;
    long bytes = 0;

    bool open(const std::string& path) {
        file = fopen(path.c_str(), "wb");
        if (!file) return false;
        uint32_t magic = MAGIC_NS, rest[4] = {0, 0, SNAPLEN, ETHERNET};
        uint16_t version[2] = {2, 4};
        return fwrite(&magic, 4, 1, file) == 1 && fwrite(version, 4, 1, file) == 1 && fwrite(rest, 16, 1, file) == 1;
    }

    // The magic number gives the byte order, so the host's own is written
    bool write(const Bytes& frame, Time at) {
        if (!file) return false;
        uint64_t ns = at / NS;
        uint32_t record[4] = {(uint32_t)(ns / 1000000000), (uint32_t)(ns % 1000000000), (uint32_t)frame.size(),
                              (uint32_t)frame.size()};
        bool ok = fwrite(record, sizeof record, 1, file) == 1 &&
                  fwrite(frame.data(), 1, frame.size(), file) == frame.size();
        frames++;
        bytes += (long)frame.size();
        return ok;
    }

    bool close() {
        if (!file) return false;
        bool ok = fflush(file) == 0 && !ferror(file);
        ok &= fclose(file) == 0;
        file = nullptr;
        return ok;
    }
};
