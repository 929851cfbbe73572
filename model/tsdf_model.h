#ifndef TSDF_MODEL_H
#define TSDF_MODEL_H

#include <stdint.h>

/* configuration word order, as at APB addresses 0x040 to 0x088 */
enum {
  CFG_R00, CFG_R01, CFG_R02, CFG_R10, CFG_R11, CFG_R12, CFG_R20, CFG_R21, CFG_R22,
  CFG_T0, CFG_T1, CFG_T2, CFG_FX, CFG_FY, CFG_CX, CFG_CY,
  CFG_VOXEL, CFG_MU, CFG_ZNEAR, CFG_WORDS
};

/* per-frame constants, as the lanes hold them */
typedef struct {
  int32_t step_z[3];
  int32_t step_u[3];
  int32_t step_v[3];
  int32_t origin_z0;  /* TZ */
  int32_t origin_u0;  /* TU */
  int32_t origin_v0;  /* TV */
  int32_t znear;
  int32_t mu;         /* 1 .. 32767 */
  int32_t inv;        /* floor(2^18 / mu) */
  int32_t band;       /* 0 .. 65535 */
} tsdf_frame_t;

/* result of the near limit, reciprocal, projection and window test of one voxel */
typedef struct {
  int inside;         /* 1 when the voxel is fused against the window, 0 when
                         Z < ZNEAR, Z <= 0 or outside the window */
  int pix;            /* 32 dv + du, valid when inside */
  int32_t z12;        /* Z >> 8 */
} tsdf_proj_t;

int32_t tsdf_cvt(uint32_t fp32, int frac);
void tsdf_frame_constants(const uint32_t words[CFG_WORDS], tsdf_frame_t *frame);
void tsdf_origin(const tsdf_frame_t *frame, int bx, int by, int bz,
                 int32_t *z, int32_t *nu, int32_t *nv);
uint32_t tsdf_seed(unsigned index);
/* r1 for Z > 0, and 0 with *leading = 0 for Z <= 0 */
uint32_t tsdf_recip(int32_t z, int *leading);
void tsdf_project(const tsdf_frame_t *frame, int32_t z, int32_t nu, int32_t nv,
                  unsigned u0, unsigned v0, tsdf_proj_t *proj);
/* fuse one voxel word with depth dep; returns the new word, sets *near and *zm
   (*zm is 65535 when the voxel is not near the surface) */
uint32_t tsdf_update(const tsdf_frame_t *frame, uint16_t dep, int32_t z12,
                     uint32_t voxel, int *near, uint16_t *zm);
uint16_t tsdf_hash(unsigned bx, unsigned by, unsigned bz);

#endif
