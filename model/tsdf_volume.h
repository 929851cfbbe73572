#ifndef TSDF_VOLUME_H
#define TSDF_VOLUME_H

#include <stdint.h>

#include "tsdf_model.h"

#define TSDF_BUCKETS 2048
#define TSDF_WAYS 2
#define TSDF_PROBES 4
#define TSDF_INDICES 4096
#define TSDF_INDEX_EMPTY 4095
#define TSDF_VOXELS 512
#define TSDF_PIXELS 1024
#define TSDF_FAR 0xFFFF

/* outcome of one visible-brick entry */
enum {
  TSDF_ENTRY_IGNORED,   /* brick bit 0 */
  TSDF_ENTRY_HIT,       /* found, read and fused */
  TSDF_ENTRY_NEW,       /* allocated, fused from empty voxels */
  TSDF_ENTRY_DROPPED    /* full chain or full pool */
};

typedef struct {
  int inside;           /* voxels fused against the window */
  int near;             /* voxels that sent a z-test */
} tsdf_fuse_stats_t;

typedef struct {
  uint64_t hash[TSDF_BUCKETS][TSDF_WAYS];
  unsigned next_free;
  unsigned drop_count;
  unsigned pass_count;
  unsigned read_count;
  int configured;
  tsdf_frame_t frame;
  uint32_t *pool;                   /* TSDF_INDICES x TSDF_VOXELS words */
  uint8_t known[TSDF_INDICES];      /* 0 after a pass cut by a core reset */
} tsdf_volume_t;

/* s_vis entry: bx 8:0, by 17:9, bz 26:18, brick 32 */
uint64_t tsdf_entry(int bx, int by, int bz, int brick);
void tsdf_entry_block(uint64_t entry, int *bx, int *by, int *bz);
uint32_t tsdf_stale_word(unsigned index, unsigned voxel);

/* fuse one brick in place (model and stats may be NULL) */
void tsdf_fuse_brick(const tsdf_frame_t *frame, int bx, int by, int bz,
                     const uint16_t depth[TSDF_PIXELS], unsigned u0, unsigned v0,
                     uint32_t brick[TSDF_VOXELS], uint16_t model[TSDF_PIXELS],
                     tsdf_fuse_stats_t *stats);

int tsdf_volume_init(tsdf_volume_t *volume);
void tsdf_volume_free(tsdf_volume_t *volume);
void tsdf_volume_pool_stale(tsdf_volume_t *volume);
void tsdf_volume_reset_core(tsdf_volume_t *volume);
void tsdf_volume_commit(tsdf_volume_t *volume, const uint32_t words[CFG_WORDS]);

/* hash lookup or allocation of one entry, with *index set on a hit or a new brick */
int tsdf_volume_lookup(tsdf_volume_t *volume, uint64_t entry, unsigned *index);

/* outcome and bucket that a lookup would have, without changing the table */
int tsdf_volume_probe(const tsdf_volume_t *volume, uint64_t entry, unsigned *bucket);

/* one complete pass, with its model window returned in model */
void tsdf_volume_pass(tsdf_volume_t *volume, const uint16_t depth[TSDF_PIXELS],
                      unsigned u0, unsigned v0, const uint64_t *entries,
                      int count, uint16_t model[TSDF_PIXELS]);

/* a pass that a core reset cuts: every brick it may touch becomes unknown */
void tsdf_volume_cut_pass(tsdf_volume_t *volume, const uint64_t *entries, int count);

#endif
